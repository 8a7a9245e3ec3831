..
   ===========================================================================
   lane_units.rst : address pipe, fetch issuer and ring node
   ===========================================================================

########################################
Lane units and ring node
########################################

1 Address pipe
==============

``tp_addr_pipe`` turns one lookup into its metadata line address, key index
and data sector address, by the arithmetic of the interface specification,
section 5.5. Each lane has one. It holds exactly four register stages, all
moved by ``advance``. While ``advance`` is low every stage holds, valid bits
included. A lookup taken at an advancing edge appears at the outputs four
advancing edges later.

1.1 Ports
---------

The ports are listed below. All are on ``core_clk``.

.. table:: Ports of ``tp_addr_pipe``

   ================= ===== ====== ================================================
   Port              Dir   Width  Function
   ================= ===== ====== ================================================
   ``clk``           in    1      core clock
   ``rst_n``         in    1      synchronous reset, clears the valid bits
   ``advance``       in    1      moves every stage
   ``in_valid``      in    1      a lookup is presented
   ``in_lookup``     in    54     lookup bundle
   ``desc``          in    8x223  surface descriptors from the ring node
   ``out_valid``     out   1      a result is presented
   ``out_ticket``    out   8      the lookup's ticket
   ``out_surface``   out   3      the lookup's surface
   ``out_line``      out   35     metadata line address
   ``out_sector``    out   40     data sector address
   ``out_key_index`` out   6      key index within the line
   ================= ===== ====== ================================================

1.2 Stages
----------

The work of each stage is given below. Every field of the selected
descriptor is taken at the edge that ends stage 1, and the later stages
carry what they need. Data registers load only with a valid lookup and have
no reset.

.. table:: Address pipe stages

   ===== ============================================= ============================================
   Stage Logic                                         Registered at its end
   ===== ============================================= ============================================
   1     mip level of every surface, then selected;    lookup fields, level size, slice_tiles,
         descriptor select; level size (shift and      level0_tiles, offset term masks and floor
         floor of one); offset terms in use and terms  flags, xor_seed, pipe mask, both bases
         at their floor; pipe mask
   2     clamp to the level; tile and block            slice product and mip offset as two rows,
         coordinates; pipe XOR bits; key column;       row product as three rows, tile_x, pipe
         slice product and mip offset to two rows;     bits, block coordinates, both bases
         row product to three rows
   3     eight rows to two; low three bits added and   tile address as two rows above bit 2, the
         XORed with each pipe term                     low carry, both low triplets, both bases
   4     base additions                                outputs
   ===== ============================================= ============================================

The products (11 x 24 bits for ``slice * slice_tiles``, 11 x 11 bits for
``tile_y * row_tiles_m``) and the mip offset are reduced by carry-save adders
without a carry-propagate adder until stage 4, which leaves two
propagating additions in the whole pipe: a 3-bit one in stage 3 and the base
additions in stage 4. The row product starts behind the clamp compare, so it
is left as three rows, and stage 3 adds one more row without more depth
(eight rows take four levels, as seven do).

The level is at most 14, because ``mip_count`` has 4 bits, so the mip
offset has 14 terms. From term 12 on, ``level0_tiles`` is shifted out and
every term in use is one.

Carry and sum bits that the reduction order always leaves at zero are not
stored. An assertion (``unstored_bits_zero``) checks them in simulation.

1.3 Pipe XOR and base additions
-------------------------------

The pipe XOR changes only the three low bits of the tile address. Stage 3
adds the low three bits of the two rows, applies the data and metadata pipe
terms to the result and passes its carry on. Stage 4 then forms each address
as one sum of four operands: the base, the upper sum row with the low bits
and block coordinates in place, the upper carry row, and the low carry.

2 Fetch issuer
==============

``tp_fetch_issuer`` selects the block's key from the L0 line, looks up its
sector count and sends the fetch. Each lane has one. It sits behind the L0
data read, so the line arrives late in the cycle (218 ps clock-to-output of
the SRAM, 240 ps with the 10% derate). The key index is early, so it is
decoded first and the line passes one AND level and an OR tree. The sector
count is a 16-to-1 select of ``in_key_to_sector`` by the key.

2.1 Ports
---------

The ports are listed below. All are on ``core_clk``.

.. table:: Ports of ``tp_fetch_issuer``

   ==================== ===== ====== ==============================================
   Port                 Dir   Width  Function
   ==================== ===== ====== ==============================================
   ``clk``              in    1      core clock
   ``rst_n``            in    1      synchronous reset
   ``in_valid``         in    1      a fetch is presented
   ``in_ticket``        in    8      the lookup's ticket
   ``in_sector``        in    40     data sector address
   ``in_line``          in    256    the L0 line, key 0 in bits [3:0]
   ``in_key_index``     in    6      key index within the line
   ``in_key_to_sector`` in    64     key-to-sector table of the lookup's surface
   ``in_ready``         out   1      a fetch is taken in a cycle with ``in_valid``
   ``fch_valid``        out   1      fetch port valid
   ``fch_ready``        in    1      fetch port ready
   ``fch_data``         out   56     fetch bundle, laid out as in section 5.1
   ==================== ===== ====== ==============================================

2.2 Output and skid registers
-----------------------------

The fetch port is driven by an output register. A skid register behind it
takes the fetch that arrives while the output is held, so a low
``fch_ready`` reaches the lane only through the registered ``in_ready``.
The states are listed below.

.. table:: Fetch issuer states

   ============= ============== ============ ======================================
   ``fch_valid`` Skid register  ``in_ready`` Meaning
   ============= ============== ============ ======================================
   0             empty          1            idle
   1             empty          1            one fetch offered, one more can enter
   1             full           0            two fetches held, input stopped
   ============= ============== ============ ======================================

When the output is free (``fch_valid`` low or ``fch_ready`` high), the skid
register moves into it first, and otherwise the fetch taken in that cycle
does. A fetch taken while the output is held goes into the skid register.
No fetch is lost or duplicated, and ``fch_valid`` and ``fch_data`` stay
stable until the transfer. ``in_ready`` is low during reset and in the first
cycle after it.

3 Ring node
===========

``tp_ring_node`` is the partition's stop on the register ring. Its ring side
runs on ``ring_clk`` and its registers on ``core_clk``. It holds the eight
surface descriptors, the hit and miss counters and the status, and starts a
flush. Both resets are synchronous inputs of their own clocks.

3.1 Ports
---------

The ports are listed below.

.. table:: Ports of ``tp_ring_node``

   ================== ===== ========= ======== ============================================
   Port               Dir   Width     Clock    Function
   ================== ===== ========= ======== ============================================
   ``ring_clk``       in    1                  ring clock
   ``ring_rst_n``     in    1         ring     ring reset
   ``core_clk``       in    1                  core clock
   ``core_rst_n``     in    1         core     core reset
   ``ring_in_valid``  in    1         ring     ring word valid
   ``ring_in_data``   in    48        ring     ring word
   ``ring_out_valid`` out   1         ring     ring word valid, one cycle later
   ``ring_out_data``  out   48        ring     ring word, one cycle later
   ``desc``           out   8x223     core     surface descriptors, cleared by core reset
   ``flush_start``    out   1         core     one-cycle pulse for each accepted FLUSH
   ``count_hit``      in    LANES     core     lanes counted as hits in this cycle
   ``count_miss``     in    LANES     core     lanes counted as misses in this cycle
   ``flush_busy``     in    1         core     STATUS bit 0
   ``flush_done``     in    1         core     STATUS bit 1
   ================== ===== ========= ======== ============================================

3.2 Ring words
--------------

Every word passes one ring register, so it leaves one ring cycle after it
entered. Bubbles and responses pass unchanged, and a request with a hop
other than zero leaves with its hop reduced by one. A request with hop zero
is answered in its own slot, with the status chosen as in the interface
specification, section 6.2. A READ answered OK carries the read value in its
data field. Every other response keeps the data field of its request.

HIT_COUNT and MISS_COUNT add the number of set bits of ``count_hit`` and
``count_miss`` in every core cycle, behind one input register, and STATUS
samples ``flush_busy`` and ``flush_done``. A READ is answered from a copy of
these three registers that the node keeps in the ring domain (section 3.5).

3.3 Crossings
-------------

Every signal that changes clock passes a two-stage synchronizer
(``sync_bit``). Each data bus that changes clock is held stable while the
synchronized signal that qualifies it is up. The crossings are listed below.

.. table:: Crossings of the ring node

   ======================= ====== ====== ======================================= ======================================
   Synchronized signal     From   To     Instance                                Qualifies
   ======================= ====== ====== ======================================= ======================================
   ``core_rst_n``          core   ring   ``u_core_up_sync``                      REFUSED status, slot clear, copy clear
   ``request_line[k]``     ring   core   ``g_slot_sync[k].u_request_sync``       held word of slot *k* into ``desc``
                                                                                 and ``flush_start``
   ``acknowledge[k]``      core   ring   ``g_slot_sync[k].u_acknowledge_sync``   end of the handshake of slot *k*
   ``snapshot_toggle``     core   ring   ``u_snapshot_sync``                     snapshot bus into the read copy
   ``snapshot_taken``      ring   core   ``u_snapshot_taken_sync``               next snapshot
   ======================= ====== ====== ======================================= ======================================

None of these synchronizers has a reset. Each follows its input through a
reset of its own domain, so that both sides restart from the true levels of
the lines.

The held buses are ``hold_flush``, ``hold_address`` and ``hold_data`` of each
slot (ring to core) and ``snapshot_hit``, ``snapshot_miss`` and
``snapshot_status`` (core to ring). A held word is stable from the ring edge
that raises its request line until the acknowledge is seen, and it is read
no earlier than the third core edge after that ring edge. A snapshot is
stable from the core edge that toggles its flag and is read no earlier than
the third ring edge after it. A data path delay of one period of the
receiving clock is therefore enough on each bus.

3.4 Write and flush handshake
-----------------------------

A WRITE or FLUSH accepted with OK is held in one of two request slots, which
are used in turn. Each slot has its own four-phase handshake: request line
up, acknowledge up, request line down, acknowledge down. The core side
performs the write, or pulses ``flush_start``, at the edge at which it
raises the acknowledge, and does so once for each rise of the request line.

With the request accepted at ring edge *A*, the timing is as follows. The
request line leaves its ring flop after the clock-to-output delay and the
crossing's wire delay (at most 666.7 ps). The first core edge that samples it
can come up to one core period after it arrives, and the core side performs
the request at the second core edge after that one. That is at most 2.0 ns
plus the clock-to-output delay, the wire delay and the skew between the two
clock trees after *A*. The acknowledge reaches the ring
side through its synchronizer at edge *A* + 2, and the slot is free for the
word that arrives at *A* + 3. A second WRITE or FLUSH is therefore REFUSED at
*A* + 1 and *A* + 2 and accepted from *A* + 3 on, one ring cycle later if a
synchronizer resolves late.

The return to zero takes two more synchronizer passages, and the slot's
acknowledge is seen low at *A* + 5. In that time the other slot carries the
next request, and the first slot is needed again no earlier than *A* + 6. A
request whose slot still sees the previous acknowledge high (after a reset,
or after a late synchronizer) waits with its word held and raises its
request line once that acknowledge has fallen.

3.5 Read copy
-------------

The counters and the status reach the ring domain by a two-phase loop. The
core side loads the three registers into a snapshot and toggles
``snapshot_toggle``. The ring side copies the snapshot at the edge after it
sees the toggle and sends the toggle back as ``snapshot_taken``. The core
side takes the next snapshot at the third core edge after that.

A snapshot taken at time *S* is copied no later than *S* + 12 ns (three ring
edges), and the next snapshot is taken no later than 2 ns after that copy.
The copy read at any time is therefore at most 12 + 2 + 12 = 26 ns old, or
6.5 ring cycles, within the 8 ring cycles of the interface specification.

3.6 Resets
----------

The effect of each reset is given below. The ring side sees the core reset
two ring edges after it starts and sees it end two ring edges after it
ends.

.. table:: Resets of the ring node

   =================================== ==============================================================
   Event                               Effect
   =================================== ==============================================================
   Core reset, core side               descriptors, counters, status and snapshot cleared;
                                       acknowledges cleared; ``flush_start`` low
   Core reset, ring side               every request REFUSED while the reset is seen; both slots
                                       drop their request lines and are freed; the read copy is
                                       cleared, so a read after the reset never returns counts
                                       from before it
   End of a core reset                 the core side acts on a slot only after it has seen that
                                       slot's request line low; a line that is still high is
                                       acknowledged without the request being performed
   Ring reset                          ``ring_out_valid`` low; input words ignored; both slots and
                                       request lines cleared; held words kept
   Ring reset during a handshake       a request line that was up for at least one ring cycle is
                                       seen by the core side, which performs the request once with
                                       the held word; otherwise the request is not performed
   Ring reset, read copy               the snapshot loop goes on, so the copy stays fresh
   =================================== ==============================================================

A write accepted before a core reset is therefore performed before the reset
or lost, and never after it. The acknowledge without a write at the end of a
core reset matters only for a reset shorter than its specified minimum,
which the ring side may not see. Without it such a slot would stay busy.

3.7 Assertions
--------------

The node carries three assertions: a request line is up only while its slot
is busy, at most one slot is busy, and the core side never performs both
slots in one cycle. The fetch issuer asserts that its skid register is full
only behind a valid output and that ``in_ready`` is low while it is full.

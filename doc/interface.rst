..
   ===========================================================================
   interface.rst : ports, registers and behaviour at the ports
   ===========================================================================

########################################
Gembloux-MAU interface specification
########################################

1 Design
========

Gembloux-MAU turns texture block lookups into data fetches. Each of four
texture processors (TP0 to TP3) sends up to four lookups per clock, one in
each lane. For each lookup the unit computes the tiled, pipe-XORed address of
the data block and the address of the 32 B metadata line that holds the
block's 4-bit compression key. It looks the line up in a 64-line L0 cache,
fetches missing lines from eight shared metadata banks, and sends one fetch
per lookup with the data sector address, the key and the sector count that
the key selects.

The unit is built as two levels. The texture-processor partition
(``mau_tp``) serves one processor and is placed four times. The top
(``mau``) holds the four partitions, the eight metadata banks, the crossbar
between them and the link to the L2 fabric.

This document states everything that is visible at the ports of both levels
and in the registers. A testbench that follows it needs no other document.
Where two requests can meet on one address or resource, the outcome is given,
or the order is stated to be free.

2 Conventions
=============

All logic of a level is clocked on the rising edge. Cycle *t* is the clock
period that ends with edge *t* + 1. A signal "in cycle *t*" is its value just
before edge *t* + 1. A transfer on a valid/ready port takes place in every
cycle in which both are high. Bits are numbered from 0 at the least
significant end, and a field written ``x[a:b]`` holds bits *a* down to *b*.

The sizing parameter is ``LANES`` (1 to 4, built with 4). Lane *i* of a bus
occupies bits ``W*i + W-1`` down to ``W*i`` of that bus, where *W* is the
width of one lane's bundle.

3 Clocks and resets
===================

The clocks and resets are listed below. Both clocks and both resets are
inputs of both levels.

.. table:: Clocks and resets

   ============== ============ ==================================================
   Port           Kind         Function
   ============== ============ ==================================================
   ``core_clk``   clock        1.5 GHz (0.6667 ns), all datapaths, TP ports, L2 link
   ``ring_clk``   clock        250 MHz (4.0 ns), register ring, asynchronous to ``core_clk``
   ``core_rst_n`` reset, low   resets the core clock domain
   ``ring_rst_n`` reset, low   resets the ring clock domain
   ============== ============ ==================================================

At the top, both resets are asynchronous. Each is synchronized in its own
domain and reaches every unit of that domain through a register pipeline of
equal depth, so all units of a domain leave reset in the same cycle. At
``mau_tp`` both resets are synchronous inputs of their own domains.

In scan shift mode both clocks run at 100 MHz.

3.1 Minimum reset lengths
-------------------------

Each reset must be held low for at least the length given below. The length
covers the synchronizer and the distribution pipeline, the crossing of the
reset into the other domain, and the longest handshake that the reset clears.

.. table:: Minimum reset lengths

   ============== ======================= ===================================================
   Reset          Minimum length          Derivation
   ============== ======================= ===================================================
   ``core_rst_n`` 32 ``core_clk`` cycles  the ring side of each ring node must see the core
                                          reset before it ends: 5 core cycles of top
                                          synchronizer and pipeline, then 3 ring cycles
                                          (12 ns, 18 core cycles) of ring-side synchronizer
                                          and register, with 9 cycles of margin
   ``ring_rst_n`` 8 ``ring_clk`` cycles   5 ring cycles of top synchronizer and pipeline,
                                          3 core cycles for the core side to see it, rounded
                                          up to a whole descriptor handshake (about 3 ring
                                          cycles)
   ============== ======================= ===================================================

The same lengths apply to the synchronous resets of ``mau_tp``.

3.2 Reset timing at the top
---------------------------

At ``mau``, each reset takes effect in its domain's logic 5 cycles of its own
clock after the pin changes, both when it is asserted and when it is released
(3 cycles with ``test_mode`` high). Counting the first rising edge at which
the synchronizer samples the pin's new level as edge 1, the logic is in or
out of reset from edge 5 on, and the first edge at which it acts after a
release is edge 6. The rules below are stated for the logic. At the ports
they hold with this delay, as the table below gives for ``test_mode`` low.
Every port register takes its reset at edge 6.

.. table:: Port cycles around a reset, counted from edge 1

   ============== ============================================= ===========================================
   Port           Reset asserted                                Reset released
   ============== ============================================= ===========================================
   lookup         ``lkp_ready`` can be high up to the cycle     ``lkp_ready`` is first high in the cycle
                  that ends with edge 6, and a lookup           that ends with edge 7
                  accepted then is dropped
   fetch          ``fch_valid`` can be high up to the cycle     ``fch_valid`` stays low until a lookup
                  that ends with edge 6, and a fetch that       accepted after the release forms its fetch
                  transfers then is complete
   L2             ``l2_req_valid`` and ``l2_fill_credit`` can   the first ``l2_fill_credit`` pulse is in
                  be high up to the cycle that ends with edge   the cycle that ends with edge 7, and
                  6                                             ``l2_req_credit`` counts from the cycle that
                                                                ends with edge 6 (section 9)
   ring           ``ring_out_valid`` can be high up to the      a word presented in the cycle that ends
                  cycle that ends with edge 6                   with edge 6 or later is served, and an
                                                                earlier one is ignored
   ============== ============================================= ===========================================

3.3 Core reset alone
--------------------

While the core domain is in reset, and until it leaves reset, the following
hold.

* ``lkp_ready`` is low, so no lookup is accepted, and every ``fch_valid`` is low.
  Lookups and fetches in flight are dropped without a fetch.
* Every L0 tag, miss entry and park buffer list is emptied. The descriptors,
  the hit and miss counters and the status register are cleared to zero.
* Every bank's miss table is emptied. After reset each bank clears its 64
  tag sets in 64 cycles and answers RETRY to every request until the clear
  ends. A lookup therefore completes, but later than usual.
* The L2 link restarts: ``l2_req_valid`` and ``l2_fill_credit`` are low, fills
  that arrive are discarded and not credited, and both credit counts restart
  as given in section 9.
* Each ring node refuses every request (status REFUSED, section 6) from the
  time its ring side sees the core reset until the core side has left reset
  and the ring side has seen that. A descriptor write accepted before the
  reset is either performed before the reset or lost. It is never performed
  after the reset.

The ring domain keeps running. Ring words pass through every node.

``lkp_ready`` rises no earlier than the first cycle after the core reset
ends, and a lookup accepted in that cycle is served in full.

3.4 Ring reset alone
--------------------

While the ring domain is in reset, ``ring_out_valid`` is low, ring input words
are ignored, and words travelling on the ring are lost. The core domain is not
affected: lookups and fetches go on, and the descriptors, counters and status
keep their values. A descriptor write whose handshake is under way when the
ring reset starts is either performed once with the data that was accepted, or
not performed. A word presented on ``ring_in`` in the first ring cycle after
the ring reset ends is served.

4 Ports
=======

4.1 Top level (``mau``)
-----------------------

The ports of the top are listed below. *N* is 0 to 3.

.. table:: Ports of ``mau``

   ======================= ===== ========= =========== ===============================================
   Port                    Dir   Width     Edge        Function
   ======================= ===== ========= =========== ===============================================
   ``core_clk``            in    1                     core clock
   ``ring_clk``            in    1                     ring clock
   ``core_rst_n``          in    1                     core reset, asynchronous, active low
   ``ring_rst_n``          in    1                     ring reset, asynchronous, active low
   ``tpN_lkp_valid``       in    LANES     N (0, 1),   lookup valid, one bit per lane
                                           S (2, 3)
   ``tpN_lkp_ready``       out   1         N, S        lookup ready, one for all lanes
   ``tpN_lkp_data``        in    54*LANES  N, S        lookup bundles
   ``tpN_fch_valid``       out   LANES     N, S        fetch valid, one bit per lane
   ``tpN_fch_ready``       in    1         N, S        fetch ready, one for all lanes
   ``tpN_fch_data``        out   56*LANES  N, S        fetch bundles
   ``l2_req_valid``        out   1         W           L2 line request
   ``l2_req_addr``         out   35        W           metadata line address of the request
   ``l2_req_tag``          out   5         W           request tag, bank in [4:2], entry in [1:0]
   ``l2_req_credit``       in    1         W           one request credit returned by the fabric
   ``l2_fill_valid``       in    1         W           L2 fill
   ``l2_fill_tag``         in    5         W           tag of the request that the fill answers
   ``l2_fill_data``        in    256       W           the line, key 0 in bits [3:0]
   ``l2_fill_credit``      out   1         W           one fill credit returned to the fabric
   ``ring_in_valid``       in    1         E           ring word valid
   ``ring_in_data``        in    48        E           ring word
   ``ring_out_valid``      out   1         E           ring word valid
   ``ring_out_data``       out   48        E           ring word
   ``scan_en``             in    1                     scan shift enable
   ``test_mode``           in    1                     test mode, section 11
   ``scan_in``             in    40                    scan chain inputs
   ``scan_out``            out   40                    scan chain outputs
   ======================= ===== ========= =========== ===============================================

4.2 Partition (``mau_tp``)
--------------------------

The ports of the partition are listed below. The TP ports carry no ``tpN_``
prefix. The miss, response and ring ports face the top's spine.

.. table:: Ports of ``mau_tp``

   ======================= ===== ========= ==================================================
   Port                    Dir   Width     Function
   ======================= ===== ========= ==================================================
   ``core_clk``            in    1         core clock
   ``ring_clk``            in    1         ring clock
   ``core_rst_n``          in    1         core reset, synchronous to ``core_clk``, active low
   ``ring_rst_n``          in    1         ring reset, synchronous to ``ring_clk``, active low
   ``lkp_valid``           in    LANES     lookup valid
   ``lkp_ready``           out   1         lookup ready
   ``lkp_data``            in    54*LANES  lookup bundles
   ``fch_valid``           out   LANES     fetch valid
   ``fch_ready``           in    1         fetch ready
   ``fch_data``            out   56*LANES  fetch bundles
   ``miss_valid``          out   1         miss request valid
   ``miss_resend``         out   1         the request follows a notify (section 8.4)
   ``miss_flush``          out   1         the request is a flush request (section 10)
   ``miss_bank``           out   3         bank of the line
   ``miss_addr``           out   35        metadata line address
   ``miss_id``             out   4         miss entry of the request
   ``rsp_valid``           in    1         response valid
   ``rsp_kind``            in    2         0 DATA, 1 WAIT, 2 RETRY, 3 DONE
   ``rsp_id``              in    4         ``miss_id`` of the request answered
   ``rsp_entry``           in    2         bank miss table entry, with WAIT
   ``rsp_data``            in    256       the line, with DATA
   ``ntf_valid``           in    1         notify valid
   ``ntf_bank``            in    3         bank of the filled entry
   ``ntf_entry``           in    2         filled bank miss table entry
   ``ring_in_valid``       in    1         ring word valid
   ``ring_in_data``        in    48        ring word
   ``ring_out_valid``      out   1         ring word valid
   ``ring_out_data``       out   48        ring word
   ``scan_en``             in    1         scan shift enable
   ``test_mode``           in    1         test mode, section 11
   ``scan_in``             in    8         scan chain inputs
   ``scan_out``            out   8         scan chain outputs
   ======================= ===== ========= ==================================================

Every output of ``mau_tp`` comes from a register, so the top's budgets see
only the register's clock-to-output delay and the wire.

5 Lookups and fetches
=====================

5.1 Formats
-----------

A lookup bundle is 54 bits wide, laid out as below.

.. table:: Lookup bundle

   ============ ======= ================================================
   Field        Bits    Meaning
   ============ ======= ================================================
   ticket       [53:46] returned unchanged with the fetch
   surface      [45:43] descriptor number, 0 to 7
   mip          [42:39] mip level
   slice        [38:28] array slice or depth slice
   block_y      [27:14] block row within the mip level
   block_x      [13:0]  block column within the mip level
   ============ ======= ================================================

A fetch bundle is 56 bits wide, laid out as below.

.. table:: Fetch bundle

   ============= ======= ==================================================
   Field         Bits    Meaning
   ============= ======= ==================================================
   ticket        [55:48] the lookup's ticket
   sector_addr   [47:8]  data sector address (32 B sectors, 45-bit byte space)
   sector_count  [7:4]   sectors to fetch, from the key-to-sector table
   key           [3:0]   the block's compression key
   ============= ======= ==================================================

5.2 Handshake
-------------

A lookup transfers in lane *i* in each cycle in which ``lkp_valid[i]`` and
``lkp_ready`` are high. ``lkp_ready`` comes from a register and does not depend
on ``lkp_valid`` in the same cycle. A sender holds ``lkp_valid[i]`` and the lane's
bundle stable until the lookup transfers. Lanes are independent: any subset of
lanes may transfer in one cycle.

A fetch transfers in lane *i* in each cycle in which ``fch_valid[i]`` and
``fch_ready`` are high. Once ``fch_valid[i]`` is high, it stays high with the
bundle stable until the fetch transfers. A low ``fch_ready`` holds the
lookups that hit in L0. While it stays low, each lane accepts at most 10 more
lookups that hit (its input, skid, four address, tag, data, fetch and fetch
skid registers), and ``lkp_ready`` then falls. With a lane's pipeline
already full, ``lkp_ready`` is low from the second cycle after the first
cycle in which ``fch_ready`` is low. Lookups that miss go on parking until a
park buffer is full or every miss entry is in use. No lookup or fetch is lost
or duplicated by any pattern of ``fch_ready``.

5.3 Order and outcome
---------------------

Every accepted lookup produces exactly one fetch, in its own lane, whose
fields are the function of section 5.5 of the lookup and of the descriptor
in force (section 6.5). The order of fetches within a lane is free, because
L0 hits pass lookups that wait for a missing line. The ticket names each
fetch.

5.4 Latency and throughput
--------------------------

With ``fch_ready`` high and no contention, the latencies below hold. A
latency counts from the lookup's transfer cycle to the cycle in which its
``fch_valid`` is first high.

.. table:: Lookup latency without contention

   ========================================== ==========
   Case                                       Cycles
   ========================================== ==========
   L0 hit                                     8
   L0 miss that hits in its bank              15
   ========================================== ==========

The bank hit latency of section 8.1 (6 cycles) is the L0-miss latency less
the L0-hit latency less one cycle. The one cycle is the partition's miss
check, which lies on the miss path only.

At full L0 hit rate, with ``fch_ready`` high, the partition accepts a lookup in
every lane in every cycle (``LANES`` lookups per clock). A fill of the L0 takes
the data port of every lane for one cycle. In that cycle each lane serves, at
most, one lookup that waited for the filled line, straight from the fill
data. A lane that holds an L0 hit in that cycle waits one cycle. With a share
*F* of cycles taken by fills and no waiting lookups, a partition serves
``LANES * (1 - F)`` hits per clock. When each lane's lookup in a cycle is the
first lookup of a new line, the lookups are served from the fill data, and
the partition sends one bank request per clock.

5.5 Address arithmetic
----------------------

Surfaces are stored in tiles of 8 x 8 blocks. A data block holds eight
32 B sectors. The 64 keys of one tile fill one 32 B metadata line, so all
blocks of a tile share a metadata line. All arithmetic below is on unsigned
integers, and a result is taken modulo 2 to the power of its width.

The descriptor *d* is the one that the lookup's surface selects. Its fields
are listed in section 6.5. The computation is given below as steps.

1. Mip level. ``m = mip`` if ``mip < d.mip_count``, else ``d.mip_count - 1``,
   and 0 if ``d.mip_count`` is 0.
2. Level size in tiles. ``row_tiles_m = max(1, d.row_tiles >> m)`` and
   ``tile_rows_m = max(1, d.tile_rows >> m)``.
3. Clamp. ``x = min(block_x, 8 * row_tiles_m - 1)`` and
   ``y = min(block_y, 8 * tile_rows_m - 1)``. Then ``tile_x = x >> 3``,
   ``tile_y = y >> 3``, ``bx = x[2:0]`` and ``by = y[2:0]``.
4. Mip offset. ``mip_offset = sum over l from 0 to m - 1 of
   max(1, d.level0_tiles >> (2 * l))``.
5. Tile address (35 bits). ``tile_addr = slice * d.slice_tiles + mip_offset
   + tile_y * row_tiles_m + tile_x``.
6. Pipe mask. ``pipe_mask = (1 << d.pipe_log2) - 1``, a 3-bit value.
7. Data pipe XOR. ``data_pipe = (tile_x[2:0] ^ tile_y[2:0] ^ d.xor_seed[2:0])
   & pipe_mask`` and ``data_tile = tile_addr ^ data_pipe`` (35 bits, the XOR
   acting on the low three bits).
8. Data sector address (40 bits). ``sector_addr = d.data_base +
   {data_tile, by, bx, 3'b000}``.
9. Metadata pipe XOR. ``meta_pipe = ({tile_x[2], tile_x[1], tile_x[0]} ^
   {tile_y[0], tile_y[1], tile_y[2]} ^ d.xor_seed[5:3]) & pipe_mask`` and
   ``meta_tile = tile_addr ^ meta_pipe``.
10. Metadata line address (35 bits). ``line = d.meta_base + meta_tile``.
11. Key index (6 bits). ``key_index = {by, bx ^ {1'b0, d.xor_seed[7:6]}}``.
12. Key and sector count. With the 256-bit line *L* of address ``line``,
    ``key = L[4*key_index + 3 : 4*key_index]`` and
    ``sector_count = d.key_to_sector[4*key + 3 : 4*key]``.

The line's content is what the L2 fabric returned for ``line`` (section 9).

5.6 L0 cache
------------

The L0 holds 64 lines in 16 sets of 4 ways. The set is ``line[3:0]`` and the
tag is ``line[34:4]``. The replacement choice is internal and not specified.
The outcomes that are visible at the ports are listed below.

.. table:: L0 outcomes

   ================================================== ==================================================
   Case                                               Outcome
   ================================================== ==================================================
   Lookup of a line present in L0                     hit, fetch after 8 cycles, counted as a hit
   Lookup of a line absent from L0                    miss, counted as a miss, the lookup waits
                                                      (parks) for the line and then fetches
   Several lanes miss on one line in one cycle        one miss request, all lookups served from it
   Lookup of a line whose miss request is pending     no new miss request, the lookup parks on it
   Lookup of a line in the cycle its fill arrives     served with the filled line, either from the
                                                      fill or by a later read, order free
   Lookup hits a way that is chosen as a victim in    the lookup is served with the line it looked
   the same cycle                                     up (re-fetched if needed), never another line's
   Park buffer of a lane full (64 lookups), or all    the partition stalls and ``lkp_ready`` falls
   16 miss entries in use
   ================================================== ==================================================

A partition holds at most one miss entry for a line, so a line has one
request outstanding at a time. After RETRY or a notify the request is sent
again with the same ``miss_id``. A partition never holds one line in two L0
ways. A lookup whose first tag lookup misses and whose repeated tag lookup
in the miss check (after a stall) hits counts as a hit. A registered hit that
waits for its data read, for any number of cycles of fetch back-pressure,
keeps its way from being chosen as a victim.

6 Register ring
===============

6.1 Ring words
--------------

The register ring carries 48-bit words. At the top it enters at
``ring_in_*``, passes the ring node of each partition in the order below, and
leaves at ``ring_out_*``. Each node delays a word by one ``ring_clk`` cycle, so
a word entering in ring cycle *t* leaves in ring cycle *t* + 4.

.. table:: Ring order

   ====== =============
   Hop    Partition
   ====== =============
   0      TP1 (``u_tp1``)
   1      TP0 (``u_tp0``)
   2      TP2 (``u_tp2``)
   3      TP3 (``u_tp3``)
   ====== =============

A ring word is laid out as below.

.. table:: Ring word

   ========= ======= ===========================================================
   Field     Bits    Meaning
   ========= ======= ===========================================================
   hop       [47:45] nodes still to pass before the target
   response  [44]    0 request, 1 response
   op        [43:42] 0 READ, 1 WRITE, 2 FLUSH, 3 not defined
   status    [41:40] in a response: 0 OK, 1 REFUSED, 2 ERROR; 0 in a request
   address   [39:32] register address
   data      [31:0]  write data, or read data in a response
   ========= ======= ===========================================================

A node passes a word with ``ring_in_valid`` low as a bubble, and a response
word unchanged. A request whose hop is not zero leaves with its hop reduced
by one. A request whose hop is zero is taken by the node, which puts its
response in the same slot: the response bit set, the status, and for a READ
answered OK the read data. Other fields are kept, so a response with REFUSED
or ERROR, or to a WRITE or FLUSH, carries the request's own data.
A request with hop 4 or more leaves the top as a request with its hop reduced
by 4, and no node has acted on it.

6.2 Requests and status
-----------------------

A node answers each request it takes with one status, chosen in the order
below.

1. ERROR if the op is 3, or the address is not defined for the op
   (section 6.4). Nothing is done.
2. REFUSED if the ring side of the node sees the partition's core domain in
   reset, or, for WRITE and FLUSH, if the node's previous WRITE or FLUSH is
   still crossing to the core clock. Nothing is done, and the sender repeats
   the request. The ring side sees the start and the end of a core reset 2 to
   3 ring cycles after the partition's core logic does. A WRITE or FLUSH that
   is answered OK in that window at the start of a core reset is lost, and
   requests in that window at its end are REFUSED.
3. OK otherwise. A WRITE or FLUSH is then carried out in the core domain, as
   described in section 6.3. A READ returns the register's value.

6.3 Crossing between the clocks
-------------------------------

A WRITE or FLUSH that is accepted with OK crosses to ``core_clk`` through one
of two request slots, which are used in turn. Each slot has its own four-phase
handshake, so one slot returns to zero while the other carries the next
request. The request's data is held in the ring domain until its handshake
ends. The core domain performs the write (or starts the flush) once, at the
second core edge after the first core edge that samples the request. That is
at most 2.0 ns plus the crossing's wire delay (at most 666.7 ps, bounded in
the partition's constraints), the request flop's clock-to-output delay and
the skew between the two clock trees after the ring edge that accepted it.
The response returns 4 ring cycles later, so a request is always performed
before its slot is used again. A second WRITE or FLUSH that reaches
the node 1 or 2 ring cycles after an accepted one is REFUSED, one that
reaches it 3 cycles after is accepted unless a synchronizer resolves late,
and one that reaches it 4 or more cycles after is accepted. Writes to one
node are performed in the order in which they were accepted.

A READ returns a copy of the counters and the status that the node keeps in
the ring domain. The core domain refreshes the copy continuously, so a value
read is at most 8 ring cycles old. After a core reset the copy reads zero
until it has been refreshed. From the cycle in which a FLUSH is answered OK,
STATUS reads busy (bit 0 set, bit 1 clear) until the copy shows that flush,
so a read never returns the done flag of an earlier flush.

6.4 Registers
-------------

The registers of each partition are listed below. Descriptor registers are
write-only, and the counters and status are read-only.

.. table:: Registers

   ============== ========== ====== ===================================================
   Address        Name       Access Function
   ============== ========== ====== ===================================================
   0x00 to 0x3F   DESC       W      surface ``address[5:3]``, descriptor word ``address[2:0]``
   0x40           HIT_COUNT  R      lookups served as L0 hits, modulo 2 to the 32nd
   0x41           MISS_COUNT R      lookups that missed in L0 and parked, modulo 2 to the 32nd
   0x42           STATUS     R      bit 0 flush busy, bit 1 flush done, bits [31:2] zero
   ============== ========== ====== ===================================================

Every accepted lookup counts once, either in HIT_COUNT or in MISS_COUNT. A
lookup that is turned from a hit into a miss by a victim choice in the same
cycle counts as a miss. FLUSH is defined for address 0x00 only.

6.5 Descriptor words
--------------------

Each surface has eight 32-bit descriptor words. Bits not listed are ignored.

.. table:: Descriptor words

   ==== ========= ================================================
   Word Bits      Field
   ==== ========= ================================================
   0    [31:0]    ``data_base[31:0]``, data base sector address
   1    [7:0]     ``data_base[39:32]``
   1    [10:8]    ``meta_base[34:32]``
   2    [31:0]    ``meta_base[31:0]``, metadata base line address
   3    [10:0]    ``row_tiles``, tiles per row at level 0
   3    [26:16]   ``tile_rows``, tile rows at level 0
   4    [23:0]    ``slice_tiles``, tiles per slice, whole mip chain
   4    [27:24]   ``mip_count``
   4    [29:28]   ``pipe_log2``
   5    [23:0]    ``level0_tiles``, tiles of level 0
   5    [31:24]   ``xor_seed``
   6    [31:0]    ``key_to_sector[31:0]``, keys 0 to 7
   7    [31:0]    ``key_to_sector[63:32]``, keys 8 to 15
   ==== ========= ================================================

A lookup takes every field of its descriptor in one cycle, early in its
address pipe. A write takes effect at one core edge. A lookup accepted after
the write's response has left the ring uses the new word. A lookup in flight
during the write uses the old or the new value of each word, independently.
Software that needs one consistent descriptor does not write a surface while
lookups to it are in flight.

The key-to-sector table is read when the fetch is formed, so a lookup that
waits for a miss uses the table in force when its fetch is formed.

7 Partition miss and response ports
===================================

A partition sends at most one miss request per clock, with ``miss_valid`` high
for one cycle. There is no ready: the top takes every request. Each request
gets exactly one response on the response port, 5 cycles after the cycle in
which it was on the miss port (the partition registers it at the end of that
cycle, 6 edges after its own miss register). The top may send a notify in any
cycle, with or without a response.

``rsp_entry`` has a meaning only with WAIT and ``rsp_data`` only with DATA.
``rsp_id`` always returns the request's ``miss_id``.

``miss_bank`` is the line's bank (section 8.2). ``miss_id`` names the partition's
miss entry, and the response returns it in ``rsp_id``. ``miss_resend`` is high on
a request sent after a notify for the entry that the request is waiting on.
``miss_flush`` is high on a flush request, which carries ``miss_addr`` zero.

8 Miss protocol
===============

8.1 Bank hit path
-----------------

The banks sit at the top. A request takes the path below. Edge 0 is the
partition's miss register. Every request, whatever its response, gets its
response at edge 6, so no response bus carries two responses in one cycle.

.. table:: Bank path stages

   ====== ============================================= ===========================
   Edge   Register                                      Place
   ====== ============================================= ===========================
   0      partition miss register                       ``mau_tp`` port
   1      request relay                                 top, beside the partition
   2      bank arbitration register, tag ways sample    bank
          the set
   3      tag compare, line array samples set and way   bank
   4      bank output register                          bank
   5      return relay                                  top, beside the partition
   6      partition fill register                       ``mau_tp`` port
   ====== ============================================= ===========================

8.2 Banks
---------

The bank of a line is ``bank = line[2:0] ^ fold(line[34:3])``, where ``fold``
XORs the 3-bit groups ``line[5:3]``, ``line[8:6]``, and so on to ``line[32:30]``,
and ``{1'b0, line[34:33]}``. Within its bank, a line's set is ``line[8:3]``
and its tag ``line[34:9]``.

Each bank holds 256 lines in 64 sets of 4 ways, with a pseudo-LRU choice
among free ways, and a miss table of 4 entries. A way is free when no live
miss table entry holds it. An entry is live from its allocation until every
partition in its wait mask has received DATA for its line.

8.3 Responses
-------------

Each cycle, each bank arbitrates among the requests relayed to it and a fill
(section 9). A fill wins over every request. Among requests, resends win
over others. Among the rest, the partition that holds the bank's claim wins,
and otherwise a round-robin pointer over the four partitions breaks ties.
The winner is handled as below, and every other request gets RETRY.

A partition whose request without ``miss_resend`` gets RETRY (a new request
or a flush request) is owed by that bank until one of its requests without
``miss_resend`` gets DATA, WAIT or DONE there. The bank gives its claim to
one owed partition at a time, the first in round-robin order after the last
holder, and the claim ends when that partition is no longer owed. The claim
turns strict when its holder gets RETRY while it holds the claim. While
another partition holds a strict claim, a request allocates no entry and
starts no drain, so the bank's live entries, their fills and their resends
run out and the holder's next request is served.

.. table:: Bank responses

   =========================================================== =========================================
   Case of the winning request                                 Response
   =========================================================== =========================================
   the bank is clearing its tags (after reset or a flush)      RETRY
   tag hit                                                     DATA with the line; if a live entry holds
                                                               the line and the partition is in its wait
                                                               mask, the partition leaves the mask
   miss, a live entry holds the line and its fill is not       WAIT with the entry; the partition joins
   granted yet                                                 the wait mask
   miss, a live entry holds the line and its fill was          RETRY
   granted at or before this request's tag compare
   miss, no entry, the bank is draining for a flush            RETRY
   miss, no entry, another partition holds a strict claim      RETRY
   miss, no entry, no free entry                               RETRY
   miss, no entry, every way of the set held by live entries   RETRY
   miss, no entry, otherwise                                   WAIT with a new entry; its way is chosen,
                                                               and the bank requests the line from L2
   flush request                                               section 10
   =========================================================== =========================================

8.4 Fill, notify and resend
---------------------------

A fill for entry *e* of bank *b* writes the tag at its grant edge and the line
one edge later, in step with the request pipeline, so it never meets an older
request's line read. From the cycle in which the fill is granted, no request
joins *e*. When the line has been written, every partition's response port
carries a notify for (*b*, *e*) through the same pipeline depth as a
response, so a notify never overtakes the WAIT that it answers.

A partition that got WAIT for (*b*, *e*) sends the request again, with
``miss_resend`` high, after it sees the notify for (*b*, *e*). A resend gets DATA
unless it loses to another resend or to a fill, in which case it gets RETRY
and is sent again as a resend. The line stays in its way until every
partition in the wait mask has received DATA.

A partition that gets RETRY for a request without ``miss_resend`` sends it
again later. From the third cycle after the RETRY, its refused requests are
repeated in turn, each once before any is repeated twice, and while one of
them waits for a bank the partition sends that bank no new line. A partition never holds more than one miss
entry for one line, and each request that it sends for a line carries the
same ``miss_id`` until the line is filled.

8.5 Outcomes where requests meet
--------------------------------

The cases below name the outcome wherever requests meet on one bank, line or
entry.

.. table:: Collisions at a bank

   ======================================================= ======================================================
   Case                                                    Outcome
   ======================================================= ======================================================
   Four partitions request one bank in one cycle           resends first, then round-robin; one is served, the
                                                           others get RETRY
   Four partitions request four different banks            all four are served in the same cycle
   A request and a fill at one bank in one cycle           the fill is granted, the request gets RETRY
   A request hits the victim way one cycle ahead of its    DATA with the old line
   fill
   A second partition misses on a line whose entry is      WAIT, and it joins the wait mask; with the fill
   waiting for its fill                                    granted first, RETRY, and the repeated request hits
   A full miss table                                       RETRY to a new line; resends and hits are served
   All four ways of a set held by live entries             RETRY to a new line of that set
   Partitions keep a bank busy while another's request     the refused partition gets the claim after at most
   or flush request is refused                             three other holders, and its request is served
                                                           within the bound below
   ======================================================= ======================================================

The bound below holds at any fill latency. *L* is the fill latency, in
cycles from a line request on the L2 link to its fill, with any wait for a
request credit. *P* is a partition's repeat interval, in cycles from a RETRY
decision to the next decision on the same request: 9, plus one for each
request that the partition sends ahead of the repeat. Repeats take turns
(section 8.4), so *P* is at most 24, plus one for each of the partition's
resends that loses its slot meanwhile.

- A claim turns strict at its holder's first decision, at most *P* after it
  begins, unless that decision serves the holder. From then on, at most 20
  decisions of the holder lose the slot, to the fills and resends of at most
  4 live entries. The live entries are freed within 21 *P* + *L* + 42
  cycles, and a tag clear under way takes 64 more. A claim therefore ends
  within *C* = 45 *P* + *L* + 110 cycles.
- A partition gets the claim back after at most three other claims, and each
  of its claims serves one of its refused requests.
- A partition with *k* requests refused at one bank (at most 16) has all of
  them served within 4 *k* claims, that is within 4 *k* *C* cycles. With
  *L* = 8 and *P* = 24, *C* is 1,198 cycles.

9 L2 link
=========

The L2 link carries line requests from the banks to the fabric and fills
back, one of each per clock at most. Both directions are credit links.

A request is sent with ``l2_req_valid`` high for one cycle, with the line in
``l2_req_addr`` and ``{bank, entry}`` in ``l2_req_tag``. The block sends a request
only while it holds a request credit. Its count starts at zero when the core
reset ends and rises by one in each cycle with ``l2_req_credit`` high, to at most
15. The fabric, which ``core_rst_n`` resets too, returns its request credits
after reset, one per cycle, the first of them no earlier than the cycle that
ends with edge 6 after the pin rises (section 3.2), and one more credit for
each request that it takes in.

A fill is sent with ``l2_fill_valid`` high for one cycle, with the tag of the
request it answers and the line. The fabric sends a fill only while it holds
a fill credit. After the core reset ends, the block pulses ``l2_fill_credit``
4 times, once per cycle, and then once for each fill, in the cycle after the
fill. Fills are never stalled. Bank requests are sent in round-robin order
over the banks that have one waiting. The fabric answers each request with
exactly one fill, in any order. A fill whose tag names no entry waiting for a
fill is discarded, and is credited like any other fill taken outside reset.
The block's first fill credit pulse comes in the cycle after edge 6, so a
fabric that is out of reset by then sees every pulse.

``core_rst_n`` resets both ends of the link. The fabric drops fills in flight
and restarts its credit counts, and the block discards fills while in reset.

10 Flush
========

A FLUSH request on the ring invalidates the partition's L0 and every bank's
tags, so that metadata rewritten in memory is fetched again. The partition
then does the following.

1. Sets STATUS bit 0 (busy), clears STATUS bit 1 (done), and lowers
   ``lkp_ready`` within 3 core cycles of the core edge at which the flush
   starts (section 6.3). A FLUSH that arrives while one is busy
   restarts the sequence at step 2, so every bank is flushed after the later
   FLUSH as well.
2. Waits until every lookup already accepted has formed its fetch and every
   miss entry is free.
3. Invalidates every L0 line.
4. Sends a flush request to each bank, with ``miss_flush`` high, ``miss_addr``
   and ``miss_id`` zero and ``miss_resend`` low. A bank answers DONE or RETRY,
   and the partition knows which request a response answers from its fixed
   latency. The partition repeats the request to each bank that answered
   RETRY until every bank has answered DONE. After a restart, the first
   DONE from a bank that had a flush request of the earlier FLUSH without
   answering it DONE is not counted, because it can rest on a clear that
   began before the later FLUSH. It ends that bank's record, and the
   partition sends its flush request again.
5. Clears STATUS bit 0, sets STATUS bit 1, and raises ``lkp_ready``.

A flush request takes part in the bank's arbitration like a new request, and
one that loses gets RETRY and is not recorded. A bank that serves a flush
request from a partition that it has not yet flushed for answers RETRY,
records the partition, and starts draining if it is not already draining or
clearing. An idle bank whose strict claim another partition holds (section
8.3) answers RETRY and records nothing. A request recorded during the tag clear that follows a core reset
is flushed for when that clear ends. While draining, the bank answers RETRY to requests
that would allocate an entry, and serves hits and resends as usual. When its
miss table is empty, it clears its 64 tag sets in 64 cycles and answers
RETRY to every request meanwhile. Then every partition recorded so far is
flushed for, and its next flush request gets DONE, which also ends the
record. A restarted flush therefore ends only on DONEs that answer flush
requests sent after the latest FLUSH (step 4). A line that was in a bank
when the flush request reached it is fetched from L2 again afterwards.

A flush of one partition leaves other partitions' L0 lines in place. To
invalidate a line everywhere, software flushes all four partitions. A lookup
accepted after STATUS reads done for every partition sees only lines fetched
after the flush. A core reset ends a flush in progress. It clears every L0
and bank tag as well, but STATUS then reads zero, so software that needs the
done flag issues the FLUSH again.

11 Scan and test
================

``test_mode`` is high in every test mode. It makes every clock gate
transparent, and at the top it replaces each synchronized reset with its
input pin, so that a tester controls the resets directly. ``scan_en`` selects
the scan path of every scan flip-flop. Each chain lies in one clock domain.

At ``mau_tp``, chains 0 to 6 are in the core domain and chain 7 in the ring
domain. At ``mau``, ``scan_in[8*k + j]`` and ``scan_out[8*k + j]`` reach chain *j* of
partition *k* (``u_tpk``), and chains 32 to 38 are the top's core chains and
chain 39 its ring chain. In the RTL the scan outputs are driven low and the
chains are stitched after placement.

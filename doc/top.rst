..
   ===========================================================================
   top.rst : top-level micro-architecture as built
   ===========================================================================

#########################################
Gembloux-MAU top-level micro-architecture
#########################################

1 Design
========

The top (``mau``) joins the miss ports of the four partitions to eight
metadata banks and joins the banks to the L2 fabric. A request is registered
beside its partition, broadcast to the banks, looked up in the bank that it
names, and answered on its partition's response bus through a second register
beside the partition. Every request gets its response 5 cycles after the cycle
in which it was on the miss port, whatever the response, so four partitions
that name four different banks are all served in the same cycle.

The RTL units are listed below.

.. table:: Top units

   ===================== ============================ ===== =====================================
   Unit                  Module                       Count Function
   ===================== ============================ ===== =====================================
   Request relay         ``top_request_relay``        4     miss port register, bank decode
   Return relay          ``top_return_relay``         4     take flags, AND-OR over the banks,
                                                            response and notify register,
                                                            request id delay
   Metadata bank         ``top_bank``                 8     pipeline, tag ways, line array,
                                                            clock gate
   Bank arbiter          ``top_bank_arbiter``         8     fill first, resends, round robin
   Bank miss table       ``top_bank_table``           8     entries, flush drain, tag clear,
                                                            response decision
   Bank pseudo-LRU       ``top_bank_plru``            8     3 bits a set, victim choice
   L2 link               ``top_l2_link``              1     request arbiter and credits, request
                                                            and fill stages, fill credits
   Reset unit            ``top_reset``                2     synchronizer and distribution
                                                            pipeline, one a domain
   ===================== ============================ ===== =====================================

2 Bank path
===========

2.1 Stages
----------

Edge 0 is the partition's miss register. The registers of a request's path
are listed below, edge for edge, with the work done in the cycle that ends at
each edge.

.. table:: Bank path

   ====== ================================ ==================================================
   Edge   Register                         Work in the cycle before the edge
   ====== ================================ ==================================================
   1      request relay                    bank decode (one-hot valid and resend per bank)
   2      arbitration register, tag ways   broadcast to the banks, arbitration, tag address
          sample the set                   select (clear, fill or winner)
   3      compare register, line array     4 x 26-bit tag compare, hit-way encode, line
          samples set and way, table       address select, miss table line and set compare,
          compare register                 pseudo-LRU read
   4      bank output register, take       response decision, miss table and pseudo-LRU
          flags in the return relays       update, line array read data
   5      return relay                     one-hot AND-OR over the eight banks
   6      partition fill register          wire to the partition
   ====== ================================ ==================================================

Cycle 2 carries the tag SRAM's clock-to-output delay, the compare and the
line array's address setup, so the response is decided in cycle 3 from the
registered hit and hit way. The miss table compare is also made in cycle 2.
An entry that the request in front allocates at edge 3 is matched by
forwarding, and an entry freed at edge 3 drops out by its state in cycle 3.
The pseudo-LRU bits of the set are also read in cycle 2 (section 3.2).

The run from a bank's output register to the return relay crosses most of the
spine, so it carries only the AND-OR of section 4.

2.2 Arbitration
---------------

Each bank sees the relayed requests that name it and the fill that names it.
The order is given below.

1. A fill takes the slot, and every request gets RETRY. A fill that the bank
   discards (section 5.2) also takes the slot.
2. Among requests, resends win over new requests.
3. Among new requests, the claim holder's wins.
4. Otherwise the winner is the first partition at or after the round-robin
   pointer, and the pointer moves to the partition after the winner.

The order between every two partitions is decoded from the pointer and the
claim, which are both registered in the bank, so a relayed request line
enters the arbiter only where each request is compared with the others,
ahead of the tag address select. The tag ways are read in every cycle with a request and no fill or
clear, for a flush request too, whose read data the compare leaves out.

Every request that does not win gets RETRY in its own slot, 5 cycles after
its miss port cycle. A flush request arbitrates as a new request. While the
bank clears its tags, the arbiter still grants, but the winner reads no tags
and is marked as granted during the clear.

The table keeps an owed flag per partition. It is set by RETRY to a request
without ``miss_resend``, whether it lost the slot or was refused at the
decision, and cleared by DATA, WAIT or DONE to such a request. When no claim
is held, the claim goes to the first owed partition after the last holder,
and it ends in the cycle after its holder's owed flag is cleared. A RETRY to
the holder while it holds the claim makes the claim strict. While another
partition holds a strict claim, the decision allocates no entry and starts
no drain. Without new entries the table empties within its entries' fills
and resends, so the holder's repeated request is served (Interface
Specification, section 8.5, gives the bound).

2.3 Tag word
------------

Each tag way holds a 28-bit word a set, laid out as below.

.. table:: Tag word

   ======= ========= ==========================================================
   Bits    Field     Use
   ======= ========= ==========================================================
   [25:0]  tag       line address bits [34:9]
   [26]    valid     set by the fill's tag write, cleared by the tag clear
   [27]    pending   written 0 and never read
   ======= ========= ==========================================================

The pending bit has no function in this design. A way held by a miss is
tracked in the miss table's flip-flops (entry line and way), because a
single-port tag way has no free slot for a write at allocation time, and the
victim's old line must stay readable until the fill's grant. The bit remains
because the macro is 28 bits wide.

2.4 Responses
-------------

The winner's response is decided in cycle 3 in the order below. The first
matching row applies.

.. table:: Response decision

   ==================================================== ==========================================
   Case                                                 Response and action
   ==================================================== ==========================================
   flush request, partition flushed for                 DONE, the mark is cleared
   flush request granted during a clear that has ended  RETRY, the partition is marked flushed for
   other flush request                                  RETRY, the partition is recorded, and a
                                                        drain starts if the bank is idle
   granted during a clear, or deciding during one       RETRY
   tag hit                                              DATA, the partition leaves the mask of a
                                                        live entry that holds the line
   miss, live entry holds the line, state REQUEST or    WAIT with the entry, the partition joins
   FILL                                                 its mask
   miss, live entry holds the line, fill granted        RETRY
   miss, bank draining or clearing                      RETRY
   miss, no free entry, or no free way in the set       RETRY
   miss, otherwise                                      WAIT with the lowest free entry, which
                                                        takes the line and the victim way
   ==================================================== ==========================================

With four entries and four ways, every way of a set held implies a full
table, so the way condition never decides a RETRY alone.

3 Miss table
============

3.1 Entries
-----------

Each bank has 4 entries. An entry holds the line (35 bits), the way, a wait
mask of partitions and a state. The states are listed below.

.. table:: Entry states

   ============ ================================================ ===========================
   State        Meaning                                          Leaves when
   ============ ================================================ ===========================
   FREE         not live                                         allocated (to REQUEST)
   REQUEST      allocated, L2 request not yet sent               the L2 link grants the
                                                                 bank's offer (to FILL)
   FILL         L2 request sent, waiting for the fill            the fill is granted
                                                                 (to GRANTED)
   GRANTED      tag written at the grant edge, line not yet      the line is written one
                written                                          edge later (to RESEND)
   RESEND       line written, notify sent, waiting for the       the mask becomes empty
                partitions in the mask to get DATA               (to FREE)
   ============ ================================================ ===========================

A miss joins an entry only in REQUEST or FILL, so no request joins an entry
from the cycle in which its fill is granted. A request whose tag read came
before the fill's tag write decides in the grant cycle or later and gets
RETRY, and its repeated request hits.

The line and way registers of a free entry load the line and victim of every
decision, so the allocation itself drives only the state and the mask.

3.2 Victim choice
-----------------

A way is free when no live entry holds it in the request's set. The victim
follows the set's pseudo-LRU tree (bit 0 chooses the pair, bits 1 and 2 the
way within each pair) and steps to the other side wherever the preferred side
has no free way. A DATA response and an allocation touch the way, pointing the
tree away from it. The touch is registered and written one cycle later. The
read of cycle 2 forwards that pending write. The touch of the request in
front is decided late in its own cycle 3, so it is applied to the read bits
in cycle 3 from the pending register, with the set compare registered in
cycle 2. The tree bits are reset to zero with the core reset.

The victim's old tag stays valid until the fill's grant, so a hit on it
before then gets the old line.

4 Return network
================

Each bank's output register holds, for every partition, a response valid
bit, the kind and the entry (zero unless WAIT). It also holds the line read
from the array and the notify (valid and entry). Since a partition's request
names exactly one bank, exactly one bank drives each partition's bus in a
cycle.

Each return relay holds its own take flags for every bank, registered at
edge 4 from the bank's DATA decision of cycle 3. That decision comes from
registers alone (a granted plain request that hit, outside a clear), so it
crosses the spine in a whole cycle. The relay keeps one copy of each flag
for every 64-bit slice of the line, because the relay spreads along the
partition's response pins. It forms the bus as an OR of the eight banks'
fields, with each slice of a bank's line ANDed with the relay's flag for
that bank and slice. The request id does not travel to the
banks. It is delayed beside the partition from the request relay (edge 1) to
the return relay (edge 5). The notify bank number is encoded from the one-hot
notify valid bits.

A fill for entry *e* granted at edge *g* writes the tag at *g* and the line at
*g* + 1, and its notify is in the bank output register at *g* + 2 and at every
partition's response port in cycle *g* + 3, in the same slot depth as a
response. At most one fill is granted per cycle, so at most one bank drives
the notify fields.

5 L2 link
=========

5.1 Requests
------------

A bank offers its lowest entry in REQUEST. The link registers the eight
offer flags beside its arbiter, and each bank registers the offered entry and
its line at the same edge, so no table state reaches the grant or the request
select within a cycle. The link chooses among the registered offers by round
robin, one a clock, while the request credit count is not zero, and registers
the one-hot grant. In the next cycle it registers the granted bank's
registered line and ``{bank, entry}`` into a request stage beside the banks,
and the bank moves that registered entry to FILL.
The request port register at the die edge takes the stage one edge later, so
``l2_req_valid`` is high in the third cycle after the choice. A bank is left
out of the two choices after its grant, because its registered offer still
shows the entry in REQUEST then. One bank can therefore be granted at most
once in three cycles, while the link still sends one request a clock over
several banks.

The request credit count starts at zero, rises by one for each cycle of
``l2_req_credit`` (registered at the port), to at most 15, and falls by one at
each grant. Credits that arrive while the link is in reset are lost, so the
fabric must return its first credit no earlier than the first cycle after the
distributed reset (section 6).

5.2 Fills
---------

``l2_fill_valid``, the tag and the data are registered at the port, at the
die edge. One edge later the valid is registered beside the banks with the
bank decoded to one-hot, together with the entry (one copy a bank) and a
middle data stage.
In the cycle after that bank stage, the named bank takes the slot and checks
the entry. A fill whose entry is not in FILL is discarded. Otherwise the tag
is written at the next edge, and the line one edge later from a third data
stage that feeds all eight line arrays. The run through the west channel
thus has a whole cycle for every fill field.

``l2_fill_credit`` is a register. After the core reset it is high for 4
cycles, and then for one cycle after each fill seen at the port outside reset,
including a discarded one. Fills are never stalled.

6 Resets
========

Each domain has one ``top_reset``. The pin passes the two-flop synchronizer
and then three register stages (a root, one branch flop a unit and one leaf
flop a unit), with no fan-in, so every unit of the domain leaves reset in the
same cycle. ``test_mode`` hands the pin to the pipeline in place of the
synchronizer. The leaves are listed below.

.. table:: Reset leaves

   ============== ================================================ =======================
   Domain         Leaves                                           Pin to unit
   ============== ================================================ =======================
   ``core_clk``   4 partitions, 8 banks, 4 relay pairs, L2 link    5 edges
                  bank side, L2 port registers
   ``ring_clk``   4 partitions                                     5 edges
   ============== ================================================ =======================

A leaf follows the pin 5 edges later (2 of synchronizer and 3 of pipeline),
and the unit's registers take its level at the next edge. Only control state
is reset. The tag ways
start unknown and are cleared as in section 7.

7 Tag clear and flush
=====================

The tags are cleared after every core reset and after every flush drain. The
clear writes zero to all four ways of one set a cycle, sets 0 to 63, in 64
cycles. A request granted during the clear, or deciding while it runs, gets
RETRY.

A flush request from a partition that the bank has not flushed for gets
RETRY and records the partition. An idle bank then starts to drain, in which
it serves hits, resends and joins but allocates no entry. An idle bank whose
strict claim another partition holds records nothing, and the request only
sets the partition's owed flag (section 2.2). When no entry is
live, the clear starts. At its last cycle every recorded partition, including
one recorded in that cycle, is marked flushed for, and its next flush request
gets DONE. That request can come from a partition whose flush restarted after
the clear had begun. The partition then discards the first DONE after the
restart only from a bank that still holds a flush request of the earlier
FLUSH that it has not answered DONE (Interface Specification, section 10,
step 4, and Partition document, section 7). A bank that answered DONE
before the restart holds no record of it, and its first DONE after the
restart counts. A flush request granted during a clear that decides after
the clear has ended is marked flushed for by that clear.

The flush states are listed below.

.. table:: Flush states

   ======== ======================================= ==================================
   State    Bank behaviour                          Leaves when
   ======== ======================================= ==================================
   IDLE     normal                                  a flush request is recorded
   DRAIN    no allocation                           no entry is live
   CLEAR    all requests RETRY, tags cleared        64 cycles have passed
   ======== ======================================= ==================================

The bank starts in CLEAR after every core reset.

8 Clock gating and test
=======================

Each bank has one clock gate (``clock_gate``, test enable on ``test_mode``).
It opens in every cycle in which a request or fill names the bank or is in
its stages 2 or 3, and it clocks the bank's datapath registers: the stage 2
and 3 request fields and the line output register. The valid bits, the table,
the pseudo-LRU and the output control registers are on the ungated clock, so
a gated register is only read while its valid bit is set, and the gate does
not change the function.

Scan chains 0 to 31 are the partitions' own (``scan_in[8k + j]`` to chain *j*
of ``u_tpk``). The top's own flip-flops form chains 32 to 38 (core) and 39
(ring, which holds the ring reset pipeline). They are stitched after
placement, and ``scan_out[39:32]`` is driven low in the RTL. The reset
synchronizer flip-flops are on the chains too, and no chain ends on a
synchronizer's first stage.

9 Size and timing
=================

A trial synthesis of the top at the slow corner, with the partition as a
black box and the project's synthesis script, gave the figures below. The
first column is the top as first built, and the second the top with the
stages of sections 2 to 6.

.. table:: Trial synthesis of the top

   =========================== ======================== ========================
   Figure                      First build              With the added stages
   =========================== ======================== ========================
   Cells                       33,777                   34,152
   Registers                   8,343                    9,083
   Estimated slack at 667 ps   +3 ps                    +3 ps
   =========================== ======================== ========================

Both builds hold 40 macros and 8 clock gates. The slack is the synthesis
estimate of wires and buffers and does not see the placed spine. The memory
figures rest on the macros' single timing view.

The placed results of the two builds are listed below, at SS with
placement parasitics and with the parasitics of the global routes. They come
from ``make mau-place`` on the same partition views.

.. table:: Placed timing of the top

   ===================== ================ ================== ========
   Build                 WNS, TNS (ps)    WNS, TNS (ps),     Overflow
                         placed           global routes
   ===================== ================ ================== ========
   First build           -71.8, -1,445    -594.8, -33,546    840
   With the added stages -6.5, -8         -222.5, -7,405     448
   ===================== ================ ================== ========

The placement repeats exactly for one netlist, but a small change of the
netlist can move the placed WNS by over 200 ps, so a single row
does not rank two builds closely. The worst paths on the global routes run
through the crowded mouth of the west channel near (175.6, 160.7) um.

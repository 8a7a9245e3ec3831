..
   ===========================================================================
   partition.rst : partition L0 unit, miss entries and park buffers
   ===========================================================================

########################################
Partition L0 unit
########################################

1 Design
========

The texture-processor partition (``mau_tp``) holds four lookup lanes around
one L0 tag array. Each lane has its own input register, address pipe, tag
lookup, data read from its own 64 x 256 line copy, park buffer and fetch
issuer. The lanes share the tags, 16 miss entries, the miss register, the
response register, the flush sequence and the ring node. A lookup stays in
its lane from the lookup port to the fetch port.

The partition's modules are listed below. The address pipe, the fetch issuer
and the ring node are described in the Lane Units document.

.. table:: Modules of the partition

   ===================== ===== ==========================================================
   Module                Count Function
   ===================== ===== ==========================================================
   ``tp_lane``           4     input register and skid, address pipe, tag register,
                               retry register, data read, fetch issue, lane clock gate
   ``tp_tag_lookup``     4     set select, four tag compares, hit way encode
   ``tp_l0_tags``        1     64 tags in flip-flops, fill write, victim invalidate
   ``tp_park``           4     park buffer, slots, entry lists, bypass and reissue reads
   ``tp_miss_check``     1     pending-line match, lane merge, allocation, park decision
   ``tp_miss_table``     1     miss entries, miss register choice, victim choice
   ``tp_response``       1     response and notify registers, request timing
   ``tp_flush``          1     flush sequence and STATUS flags
   ``tp_first_set``      11    lowest set bit in log depth (free slot, reissue, spare, pick)
   ===================== ===== ==========================================================

2 Lane pipeline
===============

2.1 Stages
----------

The stages of a lookup are listed below. Cycle *c* is the lookup's transfer
cycle, and edge *n* is the edge that ends cycle *c* + *n* - 1, so a register
loaded at edge *n* drives cycle *c* + *n*.

.. table:: Stage map

   ====== ======================== =========================================================
   Edge   Register                 Work in the cycle after the edge
   ====== ======================== =========================================================
   1      input register           address pipe stage 1
   2 to 5 address pipe             stages 2 to 4, then the tag lookup of the output
   6      tag register             hit: the line copy is addressed with {set, way};
                                   miss: miss check and allocation, park word written
   7      data register (hit)      hit: the fetch issuer takes the copy's output
          slot, entry, pick        miss: victim choice for the picked entry
          (miss)
   8      fetch register (hit)     hit: ``fch_valid``
          miss register (miss)     miss: bank path edge 0, the victim's tag is invalid
   12     (bank path)              the entry's first parked lookup is read in each lane
   13     park read                the response is on the port
   14     response register,       fill cycle: all line copies are written, and one parked
          bypass register          lookup a lane goes to its fetch issuer with the fill data
   15     fetch register, tag      miss: ``fch_valid``; the filled tag is valid
   ====== ======================== =========================================================

With no contention this gives 8 cycles for an L0 hit and 15 for an L0 miss
that hits in its bank.

2.2 Input register and ready
----------------------------

Each lane holds a queue of two lookups: the input register, which feeds the
address pipe, and a skid register. ``lkp_ready`` comes from one register for
all lanes. It is high in the next cycle when every lane's skid register will
be empty, every park buffer has a free slot, a miss entry is free, and no
flush is busy or starting. Because the ready is registered, a lane can take
one lookup after its pipe has stopped, and the skid register holds it.

2.3 Tag lookup and retry register
---------------------------------

The tag lookup reads the four tags of the lookup's set from the flip-flop
array, compares them with ``line[34:4]`` and encodes the hit way. It starts
from a registered line and ends in the tag register, and nothing else lies on
that path.

A miss that cannot park goes from the tag register into the lane's retry
register. While the retry register is full, its lookup takes the tag lookup
in every cycle and the address pipe holds, so a stalled miss always reaches
the miss check with a tag lookup one cycle old. When the tag register is
free, the retried lookup enters it, and a miss that fails again swaps places
with it. A retried lookup that now hits is counted as a hit.

A hit that cannot read stays in the tag register and holds the address pipe
and the retry register. Its way is never chosen as a victim while it waits.
A hit registered at the edge at which a victim choice invalidates its way is
taken as a miss in the miss check.

2.4 Data read and fetch issue
-----------------------------

A hit addresses the lane's line copy from the tag register. The data register
holds the lookup's ticket, sector address, key index and surface while the
copy's output holds the line. The copy keeps its read output through a write
cycle, as its memory model states, so a read can wait in the data register
over a fill. A reissued lookup takes the
same path, with the entry's {set, way} as the address.

The fetch issuer takes, in order of priority, the lane's bypassed lookup in
a fill cycle or the data register. The key-to-sector table is the one of the
lookup's surface in that cycle.

3 Miss entries
==============

3.1 States
----------

Each of the 16 miss entries holds a line, its bank, its L0 way once it has
one, the bank miss table entry of a WAIT, and a resend flag. The states are
listed below.

.. table:: Miss entry states

   ========= ========= ======== ===========================================================
   State     Matchable Holds a  Meaning
                       way
   ========= ========= ======== ===========================================================
   FREE      no        no       unused
   NEW       yes       no       allocated, not yet sent
   SEND      yes       yes      to be sent again, after RETRY or a notify
   SENT      yes       yes      request on the bank path, response 6 edges after the send
   WAIT      yes       yes      got WAIT, waits for the notify of its bank and bank entry
   FILLED    yes       yes      tag written at this edge, so lookups of the last cycle
                                still find the entry
   DRAIN     no        yes      line in L0, parked lookups left to reissue
   ========= ========= ======== ===========================================================

The transitions are listed below.

.. table:: Miss entry transitions

   ========= ====================================================== ==========
   From      Event                                                  To
   ========= ====================================================== ==========
   FREE      allocated by the miss check                            NEW
   NEW       sent, with a victim way                                SENT
   SEND      sent, as a resend if its flag is set                   SENT
   SENT      DATA                                                   FILLED
   SENT      WAIT, with the notify of its bank entry in the same    WAIT, or
             cycle                                                  SEND
   SENT      RETRY (or DONE)                                        SEND
   WAIT      notify for its bank and bank entry                     SEND
   FILLED    always                                                 DRAIN
   DRAIN     no lookup of the entry parked in any lane              FREE
   ========= ====================================================== ==========

A notify sets the resend flag, which stays set through a RETRY, so every
request after the notify is a resend. The flag is cleared at allocation. An
entry keeps its ``miss_id`` and way through every RETRY and resend, so a line
has one request outstanding at a time.

3.2 Miss check and allocation
-----------------------------

In the cycle after the tag register, every lane that misses compares its line
with the line of every matchable entry. A lane that matches parks on that
entry. Lanes that match none need a new entry. The lowest such lane with a
free park slot allocates the lowest free entry, and every lane with the same
line parks on it in the same cycle. One entry is allocated in a cycle, so a
lane with another new line goes to its retry register and tries again. A
lane parks only when its park buffer has a free slot. A lookup counts as a
miss when it parks, and as a hit when it goes to its data read.

3.3 Miss register choice
------------------------

The choice takes two cycles. In the first, one entry is picked from
registered state: an entry in SEND first, resends ahead of repeats, then a
NEW entry whose set had an open way in the last cycle, then the entry that
the miss check allocates in this cycle. Repeats take turns: the search
starts at the index after the last entry picked to repeat and wraps round,
so every waiting entry is picked before any is picked twice. Resends and NEW
entries go by lowest index, and the entry picked in the last cycle is passed
over. In
the second cycle the picked entry goes to the miss register. A NEW entry
goes only if its set has an open way in that cycle, and otherwise stays in
its entry and is picked again later, so entries that wait for a way never
hold the miss register.

An entry whose last response was RETRY to a request without
``miss_resend`` is marked refused. No NEW entry of a bank with a refused
entry is picked, nor one that the miss check allocates in that cycle. The
bank's claim serves one of the partition's refused requests at a time
(Interface Specification, section 8.3), so a stream of the partition's own
new lines to that bank cannot overtake them. A lane's hit
registered between the two cycles can take the last open way, and the miss
register then stays empty for that cycle. A flush request takes the miss
register ahead of every entry.

3.4 Victim choice
-----------------

A NEW entry takes its victim way at the edge at which it enters the miss
register, and the way's tag is invalidated at that edge. A way is open when
no entry in SEND, SENT, WAIT, FILLED or DRAIN holds it and no lane holds it
as a registered hit in its tag register. An entry holds its way until its
last parked lookup has been reissued, so a locked way is never taken. Among
the open ways an empty one goes first. Otherwise the first open way from the
set's pointer is taken, and the pointer moves past it, which replaces the
ways of a set in turn.

4 Park buffers
==============

4.1 Slots and entry lists
-------------------------

Each lane's park buffer is a 64 x 64 register file of parked lookups. Each
word holds the ticket, sector address, key index and surface (57 bits). In
flip-flops beside it, each slot has a valid bit, its miss entry and a ready
bit, and each entry has a count of its parked lookups in the lane and its
first slot. The slots that name one entry form that entry's list in the lane,
and their order is free.

The miss check writes the tag register's word into the lowest free slot in
every cycle with a miss, and the slot is taken only when the lookup parks. A
slot becomes ready for reissue when its entry's DATA is in the response
register. A lookup that parks in the fill cycle or in the FILLED cycle after
it is marked ready one cycle after its park.

4.2 Fill bypass
---------------

A request's response arrives 6 edges after the request left the miss
register. Two cycles ahead of it, each lane with a lookup parked on the
entry reads the entry's first slot. The word is held in the bypass register,
so the read port is free in the next cycle. No lookup leaves an entry's list
before its DATA, so the first slot is still parked then.

In the fill cycle each such lane sends that lookup to its fetch issuer with
the fill data, if the fetch issuer is ready. The data register then waits one
cycle. A lookup that is not bypassed is reissued.

4.3 Reissue
-----------

In a cycle without a bypass read, each lane reads its lowest ready slot,
other than the one whose reissue is tried in that cycle. In the next cycle the
lookup reads the line copy at its entry's {set, way} and enters the data
register, ahead of a hit in the tag register. The reissue waits in a fill
cycle, or while the data register cannot move, and the slot is read again.

5 Fill
======

The response and notify ports are registered. The request timing is a
6-stage record of what left the miss register, so each response is matched
to its request, entry or flush, by its latency. In a cycle with DATA in the
response register, every lane's line copy is written at the entry's
{set, way}, each lane bypasses one parked lookup, and the entry goes to
FILLED with its tag valid at the next edge.

6 Stall and ready sources
=========================

The sources of every stall are listed below. Each is derived from registers
within a few gates, apart from the park decision, which reaches only the
retry register's valid bit, the slot and entry tables and the miss counters.

.. table:: Stall sources

   ===================================== ===================================================================
   Step                                  Held back by
   ===================================== ===================================================================
   ``lkp_ready`` high                    core reset; a flush busy or starting; a lane's skid register full
                                         in the next cycle; a full park buffer; no free miss entry
   address pipe ``advance``              a full retry register; a hit in the tag register that cannot read
   hit read                              a fill cycle; a reissue tried in the lane; a full data register
                                         that does not move
   data register to the fetch issuer     a fetch issuer that is not ready; the lane's bypass in a fill cycle
   miss park                             no free slot in the lane; no matching entry and no allocation for
                                         its line in this cycle (no free entry, or a lower lane allocates
                                         for another line)
   entry to the miss register            another entry picked; no open way in its set (NEW entries); a
                                         flush request
   ===================================== ===================================================================

7 Flush
=======

The flush sequence has four states, listed below.

.. table:: Flush states

   ============ =============================================================================
   State        Action
   ============ =============================================================================
   IDLE         STATUS busy clear; a FLUSH moves to DRAIN, clears done and lowers ready
   DRAIN        waits until every lane is empty, every park buffer is empty, every miss entry
                is free and no flush request is in flight
   INVALIDATE   clears every L0 valid bit and the banks' done flags, for one cycle
   SEND         sends a flush request to each bank that has not answered DONE and has no
                request in flight, one a cycle; sets done and returns to IDLE when all
                eight have answered DONE
   ============ =============================================================================

A FLUSH in any state other than IDLE restarts the sequence at DRAIN. A flush
request carries ``miss_addr`` and ``miss_id`` zero and ``miss_resend`` low,
and its response is matched by the request timing.

Each bank has a recorded flag, set when a flush request goes to it and
cleared by its DONE. INVALIDATE copies the flags into stale flags. A DONE
from a stale bank clears its stale flag and does not count, so that bank
gets its flush request again. After a restart, a bank that still held a
record of the earlier FLUSH can answer DONE for a clear that began before
the later FLUSH, and only the DONE to a request sent after the restart ends
the flush.

8 Clock gating and reset
========================

Each lane has one clock gate, with ``test_mode`` as its test enable. It
clocks the address pipe, the tag, retry and data registers while the input
register or any of them holds a lookup, and while a reissue is tried. A
registered copy of the core reset opens it one cycle after reset starts, so
every gated flip-flop is reset. The input and skid registers, the fetch
issuer, the park buffer's flip-flops and everything shared are on the
ungated clock.

The input and skid registers left the gated clock after the first clock
tree. The lookup port's budget ends 340 ps into the cycle, and the gate is
clocked some 150 ps before the registers behind it, so an enable term taken
from ``lkp_valid`` missed the gate's setup by 31 ps at the slow corner. The
gate now opens one cycle after a lookup is taken, when the input register
holds it, and no port reaches the enable.

The synchronous core reset clears every valid bit, state, pointer and count.
The tag values, entry lines, park words, data and request fields have no
reset, and every use of them is qualified by a valid bit or state.

9 Measured figures
==================

The partition testbench's ``workload`` run, on this RTL, gives the throughput
figures below.

.. table:: Throughput, partition testbench run ``workload``

   ============================================= =========
   Figure                                        Value
   ============================================= =========
   lookups per clock at full L0 hit rate          4.000
   miss requests per clock, a new line a clock   1.000
   lookups per clock in that phase                4.000
   ============================================= =========

A trial synthesis of ``mau_tp`` alone, with the functional constraints, the
LVT and RVT cell libraries at SS and the typical-only memory views, gave the
figures below. They are estimates before layout.

.. table:: Trial synthesis

   ========================================= ===================================================
   Figure                                    Value
   ========================================= ===================================================
   cells                                     77,708, of them 13,444 registers
   worst estimated slack                     -22 ps, output registers to ``miss_bank`` and
                                             ``fch_data`` under the port budget
   worst estimated slack in this unit        -14 ps, the retry select through the tag lookup
                                             to the hit way
   next in this unit                         -13 ps, the bypass select through the fetch
                                             issuer's key select
   ========================================= ===================================================

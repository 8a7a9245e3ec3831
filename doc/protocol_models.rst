..
   ===========================================================================
   protocol_models.rst : Murphi models of the miss protocol and L0 pipeline
   ===========================================================================

#####################################
Gembloux-MAU protocol models
#####################################

1 Design
========

The miss protocol between the partitions, the metadata banks and the L2
fabric, and the partition's L0 pipeline that reads and writes the protocol's
state, are checked as two explicit-state Murphi models before their RTL is
written. Both are built at the smallest size at which requests meet on one
line, one entry and one way. Each model has a set of switches at its top that
remove one rule at a time. With every switch false the model is the design as
specified in the Gembloux-MAU interface specification (sections 5, 7, 8, 9
and 10).

``make model`` generates each run's verifier with rumur (Debian package
``rumur``), compiles it with ``-O2 -mcx16`` and runs it in ``build/model/``,
or in ``DIR/model/`` when ``BUILD=DIR`` is given. A run fails on any error,
and on a time limit of 300 s. ``make model-variants`` runs the broken
variants of section 7 and fails if any of them passes. Neither target runs
in CI.

2 Miss protocol model
=====================

2.1 Contents
------------

The model (``model/murphi/miss_protocol.m``) contains the units below.

* Partitions. Each line has one partition entry, which goes through idle,
  send, sent, wait, resend and resent, so a partition never holds two
  entries for one line and every request for a line carries one ``miss_id``.
  A partition also runs the flush sequence of section 10 of the interface
  specification: drain, then one flush request to each bank until every bank
  has answered DONE. A FLUSH can arrive again at any point of the sequence,
  which then restarts at the drain. The drain also waits for the responses
  to flush requests in flight.
* Partition flush records. A partition marks a bank when it sends it a flush
  request and clears the mark on a DONE from that bank. At the end of a
  drain, every marked bank has its next DONE discarded and gets its flush
  request again.
* Refused lines. A line whose request without resend gets RETRY is refused
  until it gets WAIT or DATA. While a line is refused, its partition sends
  that bank no new line.
* Request relays, one slot for each bank and partition. Requests that meet in
  a slot set meet in one bank cycle.
* Banks. Each bank arbitrates a fill first, then resends, then the claim
  holder, then new requests by a round-robin pointer. It holds tag ways with
  the content of each line, a miss table with wait masks, and the flush state
  (drain, tag clear, the partitions recorded and flushed for).
* Bank claims. Each bank has an owed flag for each partition, and a claim
  with its holder and a strict flag, as in section 8.3 of the interface
  specification. While another partition holds a strict claim, a request
  allocates no entry, and a flush request to an idle bank is not recorded.
* The L2 link, with request credits, fill credits, and a fabric that answers
  requests in any order and reads memory when it sends the fill.
* A core reset, allowed once, which empties the partitions, the banks and the
  link and restarts both credit counts.
* Memory, in which software can rewrite one line once.

One bank cycle is taken as one rule. A request can be served alone, or it can
be arbitrated one cycle before a fill grant and compared in the grant cycle.
Its tag read then sees the tags before the grant, and its compare sees the
granted entry. A fill can also be served alone. The fill's line is written
after the older request has read the line array and before any younger
request reads it, and the notify is sent when the line is written.

The response port is modeled as ordered delivery. A partition handles each
message in the step in which the bank sends it. The response bus has a fixed
latency, so a partition receives its messages in the order in which the banks
sent them. Handling a message only changes what the partition sends next, so a
buffer between the bank and the partition would add no behavior that the
banks can see. The notify is delivered to the partitions in the entry's wait
mask and to those with a request for the line in flight. Every other
partition ignores a notify, so leaving them out changes nothing.

The claim is updated in the bank cycle that decides the response, and it
passes at the end of that cycle to the first owed partition after the last
holder. A bank with no claim and no owed partition forgets its last holder,
which the RTL keeps. This keeps the state count down, and it changes only
the order in which two partitions that are refused in one cycle take the
claim.

The partition's turns for repeats (interface specification, section 8.4) are
not modeled. The model's partition has one request in flight to each bank
and sends to different banks independently, so at most one refused line
waits for each bank, and the order of its repeats to different banks is
already free.

2.2 Size
--------

The model's sizes are compared with the design's below.

.. table:: Miss protocol model size

   ============================= ========================================== ==============
   Item                          Model                                      Design
   ============================= ========================================== ==============
   Partitions                    2                                          4
   Banks                         2                                          8
   Lines                         4 (lines 0 to 2 in bank 0, line 3 in       35-bit address
                                 bank 1), 2 or 3 in most runs (section 5)
   Sets and ways in a bank       1 set of 2 ways                            64 sets of 4
   Bank miss table               2 entries                                  4
   Partition entries in use      2                                          16
   Request credits               1                                          15
   Fill credits                  1                                          4
   ============================= ========================================== ==============

3 L0 pipeline model
===================

3.1 Contents
------------

The model (``model/murphi/l0_pipeline.m``) is synchronous. Its rule
``clock`` is one core cycle of the partition, and its parameters are the
inputs of that cycle: ``fch_ready``, the response of the top, the entry or
flush request that the miss register sends, and the victim way. Lookups are
written into a lane's tag lookup register between cycles, in any lane and for
any line, unless a flush is pending.

Each lane has four registers: tag lookup (the registered set index), miss
check (the registered hit way), data read and fetch output. The partition has
the L0 tags and data, the miss entries and one park list for each lane. One
data copy stands for the lane copies, because a fill writes all of them in one
cycle. Locks and registered hits are not stored separately. A way is locked
while a park item that is ready to reissue names it, and it is held by a
registered hit while a miss check register with a hit or a data read register
names it.

A miss entry goes through new (allocated, no way yet), sent, retry, wait,
resend, resent and tail. Tail is the one cycle after the L0 tag write in which
the entry is still matched. An entry takes its victim way when the miss
register sends it for the first time and keeps it through RETRY, WAIT and the
resend.

The top is a responder that obeys the miss protocol. It answers the oldest
request in any later cycle, so responses come in request order and one for
each request. It gives DATA (with the old or the new content of the line, and
only the new content after a flush that followed a rewrite), WAIT (never to a
resend), or RETRY. It answers a flush request with DONE or RETRY. A notify for
an entry that waits can come in any cycle after the WAIT. The miss register
sends in every cycle in which it has something to send, and it chooses freely
among the entries that can be sent. The victim is any way that the rules
allow, so every replacement policy is covered.

3.2 Size
--------

The model's sizes are compared with the design's below.

.. table:: L0 pipeline model size

   ============================= ================================ ==============
   Item                          Model                            Design
   ============================= ================================ ==============
   Lanes                         2 (1 in two runs)                4
   L0 sets and ways              1 set of 2 ways                  16 sets of 4
   Lines                         3 (2 in one run)                 35-bit address
   Miss entries                  2                                16
   Park depth per lane           1 with 2 lanes, 2 with 1 lane    64
   Outstanding requests          2                                16
   Banks, for flush requests     2                                8
   ============================= ================================ ==============

4 Properties
============

The properties of both models are listed below. An invariant is checked in
every reachable state, and an assertion at the step named.

.. table:: Properties

   =========== ==================================================== ===== ============================
   Class       Property                                             Model Checked as
   =========== ==================================================== ===== ============================
   Ownership   a line sits in one L0 way                            L0    invariant
   Ownership   a registered hit holds its line (miss check, data    L0    invariant, and assertion at
               read)                                                      the data read
   Ownership   a locked way holds its line                          L0    invariant
   Ownership   a fill never overwrites a registered hit or a        L0    assertion at the fill
               locked way
   Ownership   one miss entry per line                              L0    invariant
   Ownership   a line sits in one bank way                          bank  invariant
   Ownership   live entries hold distinct ways                      bank  invariant
   Ownership   a locked bank line is never replaced                 bank  invariant
   Ownership   one bank entry per line                              bank  invariant
   Data        a fetch carries the line that it looked up           L0    assertion at the transfer
   Data        a fetch is not older than memory at the last flush   L0    assertion at the transfer
   Data        DATA carries the requested line                      bank  assertion at the partition
   Data        DATA after a flush is not older than memory at the   bank  assertion at the partition
               flush
   Data        a flush ends with no bank line older than memory at  bank  assertion at the end of the
               the flush                                                  flush
   Order       a notify never arrives before the WAIT it answers    bank  assertion at the WAIT
   Order       every message is one that the state expects (DATA,   both  assertion at the message
               WAIT, RETRY, DONE)
   Order       a resend gets DATA or RETRY, and RETRY only after    bank  assertion, invariant
               losing to a resend or a fill
   Order       credits stay within their counts and are conserved   bank  assertion, invariant
   Order       the claim holder loses only to a resend or a fill    bank  invariant
   Order       the claim is held by an owed partition               bank  invariant
   Order       a bank's flush record of a partition is known to     bank  invariant
               that partition
   Deadlock    every request, lookup and flush completes            both  rumur liveness property
   =========== ==================================================== ===== ============================

Every request gets exactly one response. In the message model a partition
accepts a response only in a sent state, which it leaves on that response, so
a second response is an error. A missing response leaves the partition busy,
which the liveness property finds.

rumur checks a liveness property as follows: from every reachable state, a
state in which the property holds can be reached. Here the property is that
every partition (or lane) is idle with its flush finished. In a finite state
graph this holds exactly when every run that is fair in the strong sense
reaches the property. A run is strongly fair when every transition that is
enabled infinitely often in a state that the run visits infinitely often is
taken infinitely often. This covers fair arbitration, a ``fch_ready`` that
is high infinitely often, and a top that answers and notifies. It does not
cover an adversary that times its requests against an arbiter's period,
because such a run is not strongly fair. That case (review finding R4) is
covered by the resend invariant above, which holds only if resends win over
new requests.

The bank claim answers the same kind of case. Two runs with
``NO_CLAIM_PRIORITY`` and without the holder invariant passed at the
msg_live4 and msg_live settings (628,528 states in 25 s and 6,875,104 states
in 326 s), because a strongly fair run brings the holder's request to the
bank when the pointer is on it. The holder invariant therefore stands for
the claim's priority, and the bound of section 8.5 of the interface
specification is not checked by the models. The liveness runs do cover the
owed flags, the strict claim and the hold on new lines, so a claim or a hold
that stopped a bank for good would be found.

5 Runs
======

Every run was made with ``make model`` (``MODEL_THREADS=3``) on the project's
build machine. The settings change the constants at the top of the model, and
the rest keep the values of section 2.2 or 3.2. A run whose settings say "no
liveness" checks the safety properties only. A flush in the message model may
be restarted at any point.

.. table:: Runs of the correct models

   ============ ===== ============================================== =========== ====== =======
   Run          Model Settings                                       States      Time   Result
   ============ ===== ============================================== =========== ====== =======
   msg_traffic  msg   3 lines (2 in bank 0), no liveness             7,018,528   130 s  pass
   msg_live     msg   3 lines, all in bank 0                         3,480,880   161 s  pass
   msg_live2    msg   2 lines, one in each bank                      368,144     18 s   pass
   msg_live4    msg   1 partition entry in use                       321,824     13 s   pass
   msg_reset    msg   1 partition entry in use, core reset           643,648     25 s   pass
   msg_reset3   msg   3 lines, all in bank 0, core reset, no         6,961,760   137 s  pass
                      liveness
   msg_flush    msg   1 partition entry in use, 2 lines (one in      3,305,880   181 s  pass
                      each bank), flush of partition 0, rewrite
                      of line 0
   msg_flush3   msg   as msg_flush with 3 lines (2 in bank 0), no    11,211,684  209 s  pass
                      liveness
   l0_traffic   L0    park depth 1, no liveness                      4,937,259   132 s  pass
   l0_live2     L0    park depth 1, 2 lines                          654,440     72 s   pass
   l0_park      L0    1 lane                                         26,951      2 s    pass
   l0_flush     L0    1 lane, flush, rewrite of one line             608,750     72 s   pass
   ============ ===== ============================================== =========== ====== =======

The bank claim made the message model's state count about four times larger,
so its runs were cut to the settings above. At its earlier settings (4 lines,
2 entries in use, no liveness) msg_traffic passed with 54,163,040 states in
1,102 s, with the time limit raised for that run alone. A flush run with
liveness at 3 lines (2 in bank 0) did not finish its liveness check within
600 s.

6 Decisions the specification left open
=======================================

The writer of the models had to decide the points below. Each is a rule for
the RTL.

6.1 Banks
---------

* A partition whose flush request reaches a bank during its tag clear, and not
  only during its drain, is flushed for when that clear ends, because no entry
  can be allocated during the clear.
* The notify of a fill leaves in the fill's own pipeline slot, after its line
  write, so it can never be ahead of a response decided in the grant cycle.
  This timing and the fill-grant cut-off each prevent the deadlock of review
  finding R3 on their own. The model fails only with both removed (section 7),
  and both are kept.
* A bank has as many miss entries as ways, so "every way of the set held by
  live entries" implies a full miss table. That RETRY case is never reached on
  its own, and coverage will show it as unreachable.
* The victim is any way that no live entry holds. The old line stays valid in
  it until the fill's grant, so a hit on it one cycle ahead of the fill gets
  the old line (interface specification, section 8.5).

6.2 Partition
-------------

* A tag lookup reads the tags as they stand at the start of its cycle, so a
  fill's tag write is seen one cycle later. This is the reason that an entry
  stays matchable for one cycle after its tag write.
* A lookup that parks on an entry in that entry's fill cycle, or in its tail
  cycle, is parked ready to reissue to the filled way. It must never be left
  waiting for a fill that has passed.
* An entry allocated in the current cycle is matched only through the
  same-cycle lane compare, never through the entry match.
* A reissue takes its lane's data read stage ahead of a new hit from miss
  check. The hit waits in miss check with its way registered, so the way stays
  protected, and reissues are bounded by the park depth, so the hit cannot
  starve.
* The bypass serves the oldest parked lookup of the filled entry in each lane,
  and only if the lane's fetch register is free in the fill cycle. Otherwise
  every parked lookup of the entry reissues.
* A stalled miss whose repeated tag lookup hits goes on as a hit, and counts in
  HIT_COUNT.
* The miss register sends in every cycle in which an entry or flush request
  can be sent. An entry that has no allowed victim is not sendable and does
  not hold up the others.
* A restarted flush waits in its drain for the responses to flush requests
  still in flight. A DONE that arrives in the drain ends that bank's record
  and is not counted. The bank is then not marked at the end of the drain,
  because its record has ended.

7 Broken variants and counterexamples
=====================================

Each variant below sets one switch (or two) and is expected to fail. The runs
use small settings so that the counterexample is short: ``PART_ENTRIES=1`` in
the message model, and 2 lanes with park depth 1 and no flush in the L0 model
unless stated. ``make model-variants`` reproduces them, and the trace of each is
in ``build/model/var_NAME.log``.

.. table:: Broken variants of the miss protocol model

   ============ ============================= ==================================== ================================================= ==========================
   Variant      Switch                        Failure                              Counterexample                                    Rule that answers it
   ============ ============================= ==================================== ================================================= ==========================
   msg_cutoff   NO_FILL_CUTOFF, EARLY_NOTIFY  notify arrived before its WAIT       Two partitions miss one line. The first           fill-grant cut-off (8.4),
                                                                                   allocates the entry. The second partition's       notify after the line
                                                                                   request is arbitrated one cycle before the fill   write on the response
                                                                                   grant and compares in the grant cycle. It joins   pipeline (P3)
                                                                                   the entry, and the notify reaches it first
   msg_resend   NO_RESEND_PRIORITY            a resend loses only to a resend or   After a fill, one partition's resend and another  resends win arbitration
                                              a fill                               partition's new request for the line meet at the  (8.3, R4)
                                                                                   bank, and the round-robin pointer picks the new
                                                                                   request
   msg_line     EARLY_LINE_WRITE              DATA carries another line            A line is in a way that a miss on another line    line written one edge
                                                                                   has taken as victim. A request for the old line   after the grant (8.4, R5)
                                                                                   is arbitrated one cycle before the fill grant,
                                                                                   hits the way, and reads the new line, written at
                                                                                   the grant
   msg_victim   VICTIM_ANY_WAY                live entries hold distinct ways      A live entry holds a way. A miss on another line  a way is free only when no
                                                                                   of the set takes the same way                     live entry holds it (8.2)
   msg_drain    NO_FLUSH_DRAIN, flush on      a locked bank line is never          An entry has its fill granted and waits for a     drain before the tag clear
                                              replaced                             resend. A flush request starts a drain that does  (10)
                                                                                   not wait, and the tag clear removes the locked
                                                                                   line
   msg_reset    KEEP_FILLS_ON_RESET, reset on fill credit overflow                 A fill is on the link when the core reset comes.  the fabric drops fills in
                                                                                   The bank takes the old fill after the reset and   flight at reset (9, R7)
                                                                                   returns a credit on top of the restarted count
   msg_restart  NO_RESTART_DISCARD, flush on, flush ended with an old line in a    Partition 0's flush request to bank 0 is in       the first DONE after a
                2 lines (one in each bank)    bank                                 flight when a second FLUSH restarts the           restart from a bank that
                                                                                   sequence. Bank 0 records it, and its clear ends   held a record is not
                                                                                   during the drain. Partition 1 then misses line    counted (10, step 4)
                                                                                   0, whose fill is read before memory is
                                                                                   rewritten. After the drain, bank 0 answers
                                                                                   partition 0's next flush request DONE at once,
                                                                                   and the flush ends with the old line in bank 0
   msg_claim    NO_CLAIM_PRIORITY             the claim holder loses only to a     Bank 0 refuses partition 0's new request during   the claim holder wins
                                              resend or a fill                     its tag clear after reset, and partition 0 takes  after resends (8.3)
                                                                                   the claim. Its repeat and partition 1's new
                                                                                   request meet at the bank with the pointer on
                                                                                   partition 1, and partition 1 wins
   ============ ============================= ==================================== ================================================= ==========================

Removing the cut-off alone, or sending the notify at the grant alone, does not
fail. At ``PART_ENTRIES=1`` and 3 threads, the run without the cut-off gave
318,432 states in 12 s and the run with the early notify gave 321,824 states
in 13 s, as many as msg_live4. The run without the cut-off has fewer states
because the requests that the cut-off refuses leave no owed flag.

With ``NO_CLAIM_PRIORITY`` and the holder invariant left out, no property
fails (section 4).

.. table:: Broken variants of the L0 pipeline model

   ============ ======================= ================================ ================================================= ==========================
   Variant      Switch                  Failure                          Counterexample                                    Rule that answers it
   ============ ======================= ================================ ================================================= ==========================
   l0_hit       VICTIM_TAKES_HIT        a registered hit holds its line  A lookup holds a registered hit on a way with     the victim skips ways held
                                                                         ``fch_ready`` low. An entry sent for another      as registered hits
                                                                         line takes that way, and its tag is invalidated
   l0_lock      VICTIM_TAKES_LOCK       a registered hit holds its line  A line is filled while a lookup of it is parked   the victim skips locked
                                                                         to reissue. A miss on another line takes the      ways
                                                                         filled way, and the reissued lookup's way has
                                                                         lost its line
   l0_edge      HIT_ON_INVALIDATE       a registered hit holds its line  A lookup of a line in L0 reads the tags in the    a hit registered at its
                                                                         cycle in which another line's entry takes that    way's invalidation is a
                                                                         way as victim. The hit is registered at the       miss
                                                                         invalidating edge
   l0_tail      NO_MATCH_TAIL           a line sits in one L0 way        A lookup reads the tags in the fill cycle of its  an entry stays matchable
                                                                         line's entry and misses. One cycle later no       one cycle after its tag
                                                                         entry matches, it allocates a second entry, and   write
                                                                         that fill puts the line in the other way
   l0_merge     NO_LANE_MERGE           one miss entry per line          Both lanes miss one line in one cycle and each    the lowest lane allocates,
                                                                         allocate an entry                                 the others park (R2)
   l0_relookup  NO_STALL_RELOOKUP       a line sits in one L0 way        A miss stalls on a full park buffer while its     a stalled miss repeats its
                                                                         line is filled and its entry leaves. It then      tag lookup and entry match
                                                                         allocates with its old tag result, and the line
                                                                         is filled into a second way
   l0_park      FILL_CYCLE_PARK_LOST    a locked way holds its line      A lookup parks in its entry's fill cycle and is   a lookup parked in the fill
                                                                         left waiting. The entry is reused for another     cycle is marked to reissue
                                                                         line, whose fill marks the old park item ready
                                                                         on the new line's way
   l0_flush     NO_FLUSH_INVALIDATE     fetch older than the last flush  1 lane, flush on. A line is filled with its old   flush invalidates every L0
                                                                         content, memory is rewritten and a flush          line (10, step 3)
                                                                         completes. A later hit returns the old content
   ============ ======================= ================================ ================================================= ==========================

The verifier searches on several threads, so the trace that a run prints can
differ from one run to the next. Each variant was run twice, and both runs
failed on the same property.

8 Testbench cases
=================

Each counterexample above is a case for the partition or top testbench. The
cases are listed below with their stimulus and expected outcome.

.. table:: Testbench cases from the counterexamples

   ========================= ===== ========================================================= =====================================================
   Case                      Bench Stimulus                                                  Expected outcome
   ========================= ===== ========================================================= =====================================================
   fill_grant_join           top   Two partitions miss one line of one bank. The second      The second request gets RETRY, and its repeated
                                   request reaches the bank's tag compare in the cycle in    request gets DATA. No notify reaches a partition
                                   which the entry's fill is granted                         before its WAIT. Both lookups are served
   resend_against_new        top   After a notify, one partition's resend and another        The resend gets DATA in that cycle, the new
                                   partition's new request reach one bank in one cycle,      request gets RETRY
                                   with the round-robin pointer on the new request
   hit_victim_before_fill    top   A line is in a way that another line's entry has taken    The hit gets DATA with the old line, and the fill's
                                   as victim. A request for the old line is arbitrated one   line is served to its own request afterwards
                                   cycle before that fill is granted
   victim_skips_live         top   One set holds a live entry. A second line of the set      The second line's entry takes a different way, or
                                   misses                                                    gets RETRY when none is free
   flush_with_live_entry     top   One partition flushes while another partition's entry     DONE comes only after the entry's waiters have had
                                   in the same bank waits for its fill                       DATA and the tags have been cleared. The locked line
                                                                                             is served to its waiters
   reset_fill_in_flight      top   Core reset with a fill on the L2 link and credits         The old fill is dropped and not credited. No request
                                   outstanding                                               after the reset gets the old line, and the credit
                                                                                             counts restart as in section 9
   flush_restart_record      top   A partition's flush request to a bank is in flight when a The bank's first DONE after the restart is not
                                   second FLUSH arrives. The bank records it and its clear   counted, and the bank gets a second flush request.
                                   ends. Another partition then misses line L, memory is     L is fetched from L2 again before STATUS reads
                                   rewritten, and the restarted flush sends its flush        done, and a lookup of L after that gets the new
                                   requests                                                  content
   claim_holder_first        top   A bank refuses a partition's new request during its tag   The repeat wins and is served, and the other
                                   clear, and the partition takes the claim. Its repeat and  request gets RETRY
                                   another partition's new request reach the bank in one
                                   cycle, with the pointer on the other partition
   hit_held_by_stall         tp    A lookup hits a way and is held before its data read by   The way is not chosen as victim while the hit is
                                   ``fch_ready`` low, while misses to other lines of the     held, and the fetch carries its own line's key
                                   set send requests
   reissue_lock              tp    A fill leaves parked lookups to reissue, while a miss to  The locked way is not chosen as victim until every
                                   another line of the set is sent                           parked lookup has read it
   hit_at_invalidate         tp    A lookup reads the tags in the cycle in which its way is  The lookup is counted and served as a miss, and its
                                   chosen as victim                                          fetch carries its own line
   lookup_in_fill_cycle      tp    A lookup of a missing line reads the tags in the cycle    The lookup parks on the entry and is served from
                                   of that line's fill                                       the filled way. One miss request for the line, and
                                                                                             the line sits in one way
   same_cycle_lanes          tp    Every lane misses one line in one cycle                   One miss request, and every lookup is served from it
   stalled_miss_relookup     tp    A miss stalls on a full park buffer while its line is     After the stall the lookup hits. One miss request
                                   filled and its entry leaves                               for the line, and the line sits in one way
   park_in_fill_cycle        tp    A lookup parks on an entry in the entry's fill cycle,     The lookup is served with its own line, never with
                                   and the entry is then reused for another line             the reused entry's line
   flush_invalidates         tp    A line is in L0, memory is rewritten, the partition is    Every lookup after the flush gets the new content
                                   flushed, and the line is looked up again
   ========================= ===== ========================================================= =====================================================

9 What the models leave out
===========================

The models leave out the points below. Each was cut to keep a run under five
minutes, or because it lies outside the protocol.

* Sizes. The message model has 2 partitions, 2 banks, at most 4 lines and
  one set of 2 ways. No run has 4 lines with 2 entries in use. The run with
  2 entries in use and lines in both banks (msg_traffic) has 3 lines and
  checks safety only. The liveness runs have 3 lines in one bank, one line
  in each bank, or 1 entry in use. The core reset with 2 entries in use
  (msg_reset3) checks safety only. The flush has 1 entry in use, and its
  liveness is checked with 2 lines only.
  Flushes are received by partition 0 only, so two partitions that flush at
  once are not covered. A run with both partitions flushing, made before the
  claim was added, had not finished after 280 s. Flush and core reset are
  checked in separate runs.
* Claims. The claim is taken and turned strict in the cycle that decides the
  response, so the cycles in the RTL between a refusal and the arbiter's
  first sight of the claim are not covered. A bank with no claim to give
  forgets its last holder (section 2.1). With 2 partitions, at most one
  other partition can hold a claim ahead of a refused one, and the model has
  at most one refused line for each bank and partition. The bound on a
  refused request (interface specification, section 8.5) and the turns for
  repeats are not checked.
* The L0 model runs 2 lanes with park depth 1, or 1 lane with park depth 2. A
  run with 2 lanes and park depth 2 passed more than 10 million states without
  error and had not finished after 290 s, so it is not covered. The liveness
  run with 2 lanes has 2 lines, and the run with 3 lines and 2 lanes checks
  safety only. Flush is checked with 1 lane.
* Timing. Responses in the L0 model come in any later cycle, which includes
  the fixed latency of 6 edges. The bank pipeline is taken one cycle at a
  time. The 64-cycle tag clear is one step, so a request whose tag read falls
  in the clear and whose compare falls after it is not covered. The bank RTL
  must answer it RETRY, by sampling the clear at arbitration.
* The address pipe, the descriptors, the key-to-sector table and the register
  ring are left out. A lookup carries only its line.
* Lines of the L0 are in one set, so the set index and the other sets are left
  out. The message model's lines are in one set of each bank.
* ``lkp_ready`` is not modeled as a register. Lookups are taken only when the
  tag lookup register is free and no flush is pending.
* The L0 model's top is a responder, and the bank side is checked only in the
  message model. The message model's partitions have no L0 and may miss on any
  line.
* Hit and miss counters, ECC, scan and resets other than the one core reset of
  the message model are not modeled. The L0 model has no reset.
* The L0 model's flush is never restarted. Its top gives only the new
  content of a line after a flush that followed a rewrite, whatever DONE it
  gave before, so the stale DONE after a restart is checked in the message
  model alone.
* Replacement order is free in both models, so a fault in a particular
  pseudo-LRU policy is not found.

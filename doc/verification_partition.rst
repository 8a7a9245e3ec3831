..
   ===========================================================================
   verification_partition.rst : partition testbench plan and results
   ===========================================================================

###################################
Partition testbench (``mau_tp_tb``)
###################################

1 Design
========

The partition testbench checks ``mau_tp`` at its ports against the interface
specification alone. It places the partition once, as ``dut``, with its
default ``LANES`` of 4, and models both neighbours: the texture processor on
the lookup and fetch ports, and the top (banks, crossbar and ring master) on
the miss, response and ring ports. Every expected value comes from the
reference model, the package ``mau_ref_pkg``, which is written from the
specification and shares no code with the RTL. A section number without a
document's name is one of the interface specification.

The testbench is made of the modules below.

.. table:: Testbench modules

   ======================= ========================================================================
   Module                  Function
   ======================= ========================================================================
   ``mau_tp_tb``           clocks, resets, lookup senders, fetch ready, ring master and ring
                           checks, descriptor shadow, the ring edge of each FLUSH taken, the runs
   ``tp_fetch_scoreboard`` matches every fetch to an accepted lookup of its lane, measures latency,
                           checks the fetch hold rule and the ports during core reset
   ``tp_bank_model``       answers the miss port as the top's banks do, keeps each bank's flush
                           record, drain and tag clear, and checks the miss protocol and the flush
   ``tp_model_check``      hand-computed cases of the reference model, run at time zero
   ======================= ========================================================================

The core clock takes its period from ``+period_ns``, and the ring clock runs
at 4.0 ns from a phase that depends on the seed. Both resets change on the
falling edge of their own clock, so that the design and every checker see a
new level first at the same rising edge. All random choices come from one
generator per module, seeded from ``+seed``. Verilator and the four-state
simulator still take different paths in some runs, as the results show.
Every run has a watchdog of 400,000 core cycles and stops after 60 errors.
A run ends with the line ``BENCH PASS``, or with ``BENCH FAIL`` after the
``BENCH ERROR`` lines that name each fault with its core cycle.

2 Reference model
=================

``mau_ref_pkg`` holds the functions below, each taken from the section of
the Gembloux-MAU interface specification that is named.

.. table:: Reference model functions

   ========================== ============ ===================================================
   Function                   Section      Result
   ========================== ============ ===================================================
   ``descriptor_from_words``  6.5          descriptor fields from the eight words
   ``lookup_address``         5.5, 1-11    metadata line, key index and data sector address
   ``lookup_fetch``           5.5, 12      the fetch bundle, given the line content
   ``bank_of``                8.2          bank of a line (low bits XOR fold)
   ``bank_set_of``,           8.2, 5.6     bank set and tag, L0 set and tag
   ``l0_set_of`` and tags
   ``ring_word``              6.1          packing of a ring word and its fields
   ``ring_request_defined``   6.2, 6.4     whether an op and address are defined
   ``line_content``           (bench)      the L2 content of a line for a generation number
   ========================== ============ ===================================================

The line content mixes the line address, a generation number and the word
index through two multiply and shift rounds, so neighbouring lines and
successive generations differ in almost every key. The flush run raises the
generation to change memory.

``tp_model_check`` compares the model with values computed by hand from the
specification: a lookup with mip 1 and a two-bit pipe XOR, a lookup with
every clamp and a wrap of every sum, mip offsets with levels that shift to
zero, the unpacking of eight descriptor words, five bank hashes, the set and
tag fields and one ring word. A copy of the model with the high fold term
of the bank hash removed and the row clamp disabled was seen to fail four of
these cases.

3 Neighbour models
==================

3.1 Lookup and fetch ports
--------------------------

Each lane has its own queue of lookups. A lane raises ``lkp_valid`` with a
chosen probability once its next lookup is due, and holds the valid and the
bundle until the lookup transfers, as section 5.2 requires. Directed runs
give each lookup a first cycle, so that lanes can be aligned to one cycle.
Random runs draw lookups from a pool over one or more surfaces, whose size
sets the L0 hit rate. ``fch_ready`` follows random bursts with a set share
of high cycles, with a scheduled stall on top of them.

3.2 Banks
---------

The bank model answers every request exactly 5 cycles after the cycle in
which it was on the miss port, and may send a notify in any cycle. Each of
the eight banks is idle, draining for a flush or clearing its tags. The
answers follow sections 8.3 and 8.4 and are drawn by share as listed below.

* A new request gets DATA, WAIT with a free entry of its bank, or RETRY.
  WAIT needs an idle bank and a free entry, with a limit of 1 to 4 entries
  per bank, and otherwise turns into RETRY. A draining bank therefore still
  gives DATA, as for a hit.
* A resend gets DATA or RETRY.
* A clearing bank answers RETRY to every request. Every bank clears for 64
  cycles after a core reset ends, and after each drain.
* The notify of a WAIT comes in the same cycle as the WAIT, up to N cycles
  after it, or is held until the run releases it.
* Notifies for entries that the partition does not wait on are sent at a
  set rate, as other partitions' fills.

DATA carries the reference line content, and every other response carries
random data. The notify in the cycle of its WAIT is needed to reach the miss
table's branch from SENT straight to SEND, because section 8.4 only keeps a
notify from overtaking its WAIT.

3.3 Flush at the banks
----------------------

Each bank keeps a flush record and a done mark for the partition, as
section 10 describes. A flush request is answered as follows:

* RETRY, with nothing recorded, at a drawn share. This stands for a request
  that loses the bank's arbitration or meets another partition's strict
  claim.
* DONE if the partition is marked. The DONE ends both the record and the
  mark.
* RETRY otherwise, and the partition is recorded. An idle bank then starts
  to drain.

A drain lasts a drawn length of 0 to N cycles, which stands for other
partitions' live entries, and it ends only when no entry of this partition
is live and the run does not hold the bank. The bank then clears its tags
for 64 cycles. At the end of a clear the recorded partition is marked, also
when it was recorded during the clear, and the time of the mark is kept.
Other partitions' flushes start drains of idle banks at a set rate. A core
reset drops every record and mark, and a request recorded during the clear
that follows the reset is flushed for at its end.

3.4 Ring master
---------------

The ring master sends READ, WRITE and FLUSH requests with hop 0 on
``ring_clk`` and repeats a request that is REFUSED or lost in a ring reset.
Between requests it sends bubbles, requests for later nodes (hop 1 to 7) and
response words. A WRITE answered OK updates the testbench's copy of the
descriptors, unless a core reset started after the request was sent. For a
FLUSH answered OK it passes the time of the ring edge that took the request
to the flush check.

4 Checks
========

4.1 Port and protocol checks
----------------------------

The checks below run in every run.

.. table:: Checks

   ============================================================ =========== =======================
   Check                                                        Section     Module
   ============================================================ =========== =======================
   every accepted lookup gets exactly one fetch in its own      5.3         scoreboard
   lane, equal to the model's fetch (order free in a lane)
   a fetch stays valid and stable until it transfers            5.2         scoreboard
   ``lkp_ready`` and every ``fch_valid`` low during core reset  3.3         scoreboard
   (from its second cycle, because both come from registers)
   no unknown ``lkp_ready``, ``fch_valid``, ``miss_valid`` or   4.2         all
   ``ring_out_valid`` after reset
   ``miss_bank`` is the line's bank                             8.2         bank model
   no request for a line whose request is pending               5.6, 8.4    bank model
   one ``miss_id`` for all requests of a line until its DATA,   8.4         bank model
   and no ``miss_id`` shared by two pending lines
   a resend only after the notify of its WAIT's entry, and      7, 8.4      bank model
   every request after a notify is a resend
   a request after a RETRY keeps its kind (new or resend)       8.4         bank model
   hold: no new line to a bank while a line that the bank       8.4         bank model
   refused without ``miss_resend`` waits for its repeat
   turn: no line repeated a second time while another refused   8.4         bank model
   line has waited for its repeat since before the first
   a line that must be sent again is sent within 5000 cycles    8.4         bank model
   a flush request carries address 0, and comes only while the  7, 10       bank model
   run allows a FLUSH and no line is pending
   flush: the restart rule, ``lkp_ready`` and STATUS during a   6.3, 10     bank model
   flush (described below)
   ``miss_valid`` low during core reset                         3.2         bank model
   a ring word leaves one ring cycle later, a bubble as a       6.1         ring checks
   bubble, a later node's request with its hop less one and a
   response unchanged
   the status of a taken request: ERROR exactly when the op     6.2         ring checks
   or address is not defined, REFUSED only with the core in
   reset or for a WRITE or FLUSH within 4 ring cycles of the
   last accepted one, always REFUSED in the next ring cycle
   ``ring_out_valid`` low during ring reset and in the first    3.3         ring checks
   cycle after it
   STATUS bits 31 to 2 read as zero                             6.4         ring checks
   HIT_COUNT + MISS_COUNT equal the accepted lookups at         6.4         runs
   quiescence
   no fetch outstanding for 20,000 cycles                       5.3         ``mau_tp_tb``
   ============================================================ =========== =======================

4.2 Flush check
---------------

The flush check follows the restart rule of section 10 of the interface
specification. It fails on any of
the events below:

* a flush request with no FLUSH since the core reset;
* a second flush request to a bank after that bank's counted DONE;
* ``lkp_ready`` high after a FLUSH has started and before every bank has
  given a counted DONE;
* STATUS read as done before every bank has given a counted DONE.

A bank's DONE counts unless a FLUSH started after the partition had sent
that bank a flush request that was not answered DONE. In that case the
bank's first DONE after the later FLUSH is not counted, because it can rest
on a clear that began before that FLUSH, and the bank must get its flush
request again. A DONE that answers a flush request sent before the later
FLUSH started is not counted either, and it takes the place of the first
DONE that the rule sets aside. The run ``flush_restart`` reports the DONEs
that were not counted, and those that rest on a clear which ended before
the later FLUSH.

The testbench knows only the ring edge that took a FLUSH, not the core edge
at which the flush starts. Each flush request sent within the start window
given under Allowances is therefore judged both as sent before the start and as
sent after it. Both readings are kept until a later event contradicts one
of them, and an error is reported only when every reading fails. The check
runs 8 ns behind the ports, so that every FLUSH taken is known to it before
the requests around it are judged. After reading STATUS as done, a run
waits 16 core cycles before it takes the check's verdict.

4.3 Allowances
--------------

The checks below leave room for the partition's own pipeline and for the
crossing of a FLUSH, neither of which the ports show. Each allowance is
counted from the cycle in which the partition registers the response, or
from the ring edge that took the FLUSH.

.. table:: Allowances of the checks

   ===================== ============================ ==================================================
   Check                 Allowance                    Reason
   ===================== ============================ ==================================================
   hold                  2 cycles after the first     the partition takes a RETRY into its entry state
                         RETRY of the waiting line    one cycle after it registers it, and the miss
                                                      register choice takes two more cycles, so a new
                                                      line chosen before the RETRY can still leave
   turn                  a line counts as waiting     the two-cycle miss register choice can first take
                         from 4 cycles after its      a refused line 4 cycles after its RETRY is
                         last RETRY                   registered
   flush request         2.0 ns plus one core cycle   a FLUSH starts at most 2.0 ns after the ring edge
                                                      that took it in a zero-delay simulation (section
                                                      6.3), and the flush sequence takes the registered
                                                      start pulse one core cycle later
   ``lkp_ready`` in a    2.0 ns plus 3 core cycles    section 10 lowers ``lkp_ready`` within 3 core
   flush                                              cycles of the core edge at which the flush starts
   ===================== ============================ ==================================================

The hold allowance is the smallest at which the RTL passes. With it cut to
one cycle, the RTL of commit 3e6ffb3 fails ``backpressure`` (18 errors),
``retry_wait_notify`` (9), ``ring`` (16) and ``resets`` (9), with lines such
as "new line 251dc9a43 sent to bank 5 while line 408a3ff7e waits there
after RETRY" (run vplan-probe-hold1). The runs do not show that the turn
allowance is tight, because with it cut to 3 cycles all twelve runs still
pass (run vplan-probe-turn3).

5 Runs
======

The runs below are listed in ``tb/mau_tp_tb.runs``, one line of plusargs
each, as the sign-off configuration lists them.

.. table:: Runs

   ========================= ================================================================ ================
   Run                       Drives and checks                                                Findings
   ========================= ================================================================ ================
   ``workload``              16 lines warmed, then every lane valid in every cycle for        R8
                             2,500 cycles at full hit rate: prints
                             ``FIGURE lookups_per_clock`` and fails below ``LANES`` or on a
                             miss; then every lane looks up the same new line in each cycle:
                             prints ``FIGURE miss_requests_per_clock`` and fails below 0.99
   ``latency``               single lookups with no contention: an L0 miss that hits in the   5.4, 5.6
                             bank must give ``fch_valid`` 15 cycles after its transfer, a
                             hit 8, and four hits in one cycle 8 each; then, for each tag
                             bit and each of its values, every set filled with four lines
                             and looked up in all lanes with lines that differ in that bit
                             alone, which must all miss (HIT_COUNT unchanged)
   ``backpressure``          five random surfaces, random valid shares of 20 to 100% and      5.2
                             ready bursts of 10 to 90%, stalls of 50 to 300 cycles, mixed
                             DATA, WAIT and RETRY
   ``merge``                 four lanes missing one line in one cycle: one request and four   R2
                             misses counted, with DATA and with WAIT; two lines over four
                             lanes: two requests; a second lane on the same line 0 to 23
                             cycles later, across the request and the fill: one request
   ``r1``                    a set filled with four lines, hits on them in three lanes and a  R1
                             miss of the same set in the fourth, with the fetch port stalled
                             from 1 to 14 cycles after the lookups for 20 to 60 cycles,
                             and later a second miss of the set
   ``victim_same_cycle``     as ``r1`` with random lanes and offsets of 0 to 10 cycles        R1, 5.6
                             between the miss and the hits, stalls of 30 to 120 cycles, and
                             fills after a delayed notify in every fourth trial
   ``park_full``             one lane parks 64 lookups on 15 held lines, and the other lanes  5.6
                             miss a 16th line; ``lkp_ready`` must fall and 16 lines be
                             requested; the 16th line is then filled alone, the rest later;
                             the full lane changes in each of the 4 trials, and two trials
                             park the lines in a random order
   ``retry_wait_notify``     three random surfaces over many lines, so all 16 entries fill;   R3, R4, 8.4
                             1 to 4 bank entries, WAIT shares to 70%, resend RETRY to 70%,
                             notify delays to 200 cycles, a quarter of the WAITs with their
                             notify in the same cycle, spurious notifies, and a phase in
                             which every request gets RETRY
   ``flush``                 FLUSH at address 1 (ERROR, nothing done); FLUSH during traffic   10
                             with a second FLUSH merged into it, drains of up to 160 cycles,
                             a fifth of the flush requests losing arbitration and other
                             partitions' flushes starting in 0.2% of a bank's idle cycles:
                             STATUS busy, then the flush check; then
                             new memory content and a FLUSH, after which every line must
                             miss again and carry the new keys
   ``flush_restart``         eight trials, each a FLUSH with bank 4's drain held while the    10
                             other banks answer DONE, then a second FLUSH; even trials
                             release bank 4 so that its clear ends 2 cycles after one of the
                             partition's repeated flush requests, and take the second FLUSH
                             at the first ring edge 0.05 to 1.3 ns after that, before the
                             next repeat leaves; odd trials take it some 25 cycles before
                             the clear ends; each trial must show exactly one DONE not
                             counted, and each even trial a DONE on a clear that ended
                             before the second FLUSH; last, a FLUSH as soon as the node
                             takes one after a core reset, which meets the tag clear that
                             follows the reset
   ``ring``                  random descriptors on all eight surfaces, counter and STATUS     6
                             reads during traffic, back-to-back WRITEs with and without
                             READs between them, eleven undefined requests
   ``resets``                core reset alone in mid-traffic (3 times), ring reset alone in   3, R6
                             mid-traffic with a READ in its first cycle after (3 times),
                             both at 32 core and 8 ring cycles alone and together, a core
                             reset in each of 28 core cycles of a descriptor write's
                             crossing (descriptors must read as zero after it), a core
                             reset in each of 28 core cycles of a FLUSH's crossing (STATUS
                             must read zero and no flush request may follow), a ring reset
                             in each of 6 ring cycles of a crossing (old or new word, never
                             both)
   ========================= ================================================================ ================

Lookups held valid across a core reset are taken in the first cycle in which
``lkp_ready`` is high after it, and must be served in full. A ring request
queued during a ring reset is sent in the first ring cycle after it.

The hold, turn and flush checks were each seen to fail on RTL without the
rule that they check. Each probe below ran the twelve runs of the testbench
of commit 3e6ffb3, with the partition files named taken from an older
commit.

.. table:: Checks seen to fail

   =================== ==================================== ==============================================
   Run                 RTL files taken from the commit      Runs failed (errors)
   =================== ==================================== ==============================================
   vplan-probe-old     ``tp_flush`` and ``tp_miss_table``   ``backpressure`` (62), ``retry_wait_notify``
                       of 34d06bc, with no hold, no         (63), ``flush`` (5), ``flush_restart`` (23),
                       turns and no restart rule            ``ring`` (62), ``resets`` (58)
   vplan-probe-turn    ``tp_miss_table`` of 2c2d887,        ``retry_wait_notify`` (7)
                       whose turn bits all clear once
                       no waiting entry is left unpicked
   =================== ==================================== ==============================================

A run stops after 60 errors, so counts above 60 mean that it was stopped.
In the first probe, ``flush_restart`` failed first with "lkp_ready is high
during a flush with no counted DONE from banks 00010000", and the other
runs with lines such as "new line 604f0e710 sent to bank 6 while line
605725192 waits there after RETRY". In the second, the first error was
"line 5eeb05395 repeated twice while line 7a30f6a87 has waited for its
repeat since cycle 2010". The turn check found that fault in the RTL. An
entry picked early in one round could wait while lower entries picked late
in that round went again first. The miss table now takes repeats from a
rotating pointer, as the Partition L0 unit document, section 3.3, describes.

6 Running
=========

The sign-off command builds the testbench in Verilator and runs every line
of the run list with ``+period_ns=0.6667`` added. It reads the memory
models first, then the RTL package and the other RTL files, the reference
model, the ``tb/tp_*.sv`` modules and last ``tb/mau_tp_tb.sv``. The same
list runs in the four-state simulator with ``--top mau_tp_tb``, the run's
plusargs and ``+period_ns=0.6667``, from a file list of the reference model,
the RTL, the cell and memory models and the testbench files.

7 Results
=========

7.1 Verilator
-------------

The figures below come from run vplan-bench, on the RTL and testbench of
commit 3e6ffb3, made with the command below. It built the design check and
every run with Verilator 5.046 (``--timing``) and ran each line of
the run list with ``+period_ns=0.6667``.

.. code-block:: text

   signoff run signoff/mau_tp.toml -D build=BUILD -j 3 --only design,bench --out BUILD/bench

The design check passed 14 of 14 items and the bench check 16 of 16, with
every run ending in ``BENCH PASS``. The results of the runs are listed
below. The fetch count includes the fetches made before a core reset.

.. table:: Results in Verilator (run vplan-bench)

   ========================= ======== ======== ============== =========== =======
   Run                       Cycles   Fetches  Bank requests  Max latency Result
   ========================= ======== ======== ============== =========== =======
   ``workload``              4,371    15,096   916            37          pass
   ``latency``               18,566   8,017    7,961          39          pass
   ``backpressure``          8,855    5,395    3,602          315         pass
   ``merge``                 5,252    128      70             35          pass
   ``r1``                    5,438    340      220            71          pass
   ``victim_same_cycle``     10,357   565      442            122         pass
   ``park_full``             2,219    284      128            454         pass
   ``retry_wait_notify``     7,631    2,052    5,607          1,012       pass
   ``flush``                 5,289    12,332   313            87          pass
   ``flush_restart``         6,244    5,732    63             46          pass
   ``ring``                  7,913    5,921    4,199          114         pass
   ``resets``                22,652   8,273    2,365          96          pass
   ========================= ======== ======== ============== =========== =======

The twelve runs took 2.3 s of simulation together. The fetch counts of
``flush_restart`` and ``resets`` are larger than their lookup counts,
because the lookup count restarts at each core reset. ``flush_restart``
reported 4 DONEs on a clear that ended before the later FLUSH and 8 DONEs
not counted, one in each trial. In ``resets`` each lookup held valid across
a core reset was taken 2 cycles after the reset ended, which section 3.2
allows. The ``workload`` run printed the figures below.

.. table:: Workload figures (run vplan-bench)

   ============================ ======= ================================================
   Figure                       Value   Phase
   ============================ ======= ================================================
   ``lookups_per_clock``        4.000   full L0 hit rate, 2,500 cycles
   ``miss_requests_per_clock``  1.000   one new line per clock in every lane, 500 cycles
   ``miss_lookups_per_clock``   4.000   the same phase
   ============================ ======= ================================================

7.2 Four-state simulator
------------------------

Run vplan-four-state ran the twelve lines of the run list on the files of
commit 3e6ffb3 in the four-state simulator, with ``--seed 1``, and every run
ended in ``BENCH PASS``. The counts below differ from those of Verilator in
nine runs. The cause was not traced, and no check depends on the counts.

.. table:: Results in the four-state simulator (run vplan-four-state)

   ========================= ======== ======== ============== =========== =======
   Run                       Cycles   Fetches  Bank requests  Max latency Result
   ========================= ======== ======== ============== =========== =======
   ``workload``              4,371    15,096   916            37          pass
   ``latency``               18,566   8,017    7,961          39          pass
   ``backpressure``          8,819    5,960    3,894          287         pass
   ``merge``                 5,264    128      70             37          pass
   ``r1``                    5,438    340      220            71          pass
   ``victim_same_cycle``     10,537   566      432            121         pass
   ``park_full``             2,219    284      128            457         pass
   ``retry_wait_notify``     7,643    2,186    5,543          785         pass
   ``flush``                 5,277    11,324   476            64          pass
   ``flush_restart``         6,226    5,720    58             45          pass
   ``ring``                  7,913    5,735    4,158          113         pass
   ``resets``                22,947   8,113    2,857          108         pass
   ========================= ======== ======== ============== =========== =======

7.3 Not run
-----------

The runs with the seeds 100 to 139 were not repeated on this testbench and
RTL. The testbench was not run on a netlist (the sign-off gate-level check)
for this document.

8 Mutants
=========

The mutant check builds the partition as Yosys reads it, with the clock
gate as a latch model, and runs every run of the list against each drawn
mutant. A mutant is caught when a run fails or hangs. The figures below
come from run vplan-mutants, on commit 3e6ffb3, made with the command
below.

.. code-block:: text

   signoff run signoff/mau_tp.toml -D build=BUILD -j 3 --only mutants --out BUILD/mutants

The results are given below.

.. table:: Mutant results (run vplan-mutants)

   ===================== ================== =========
   Draw                  Caught             Bar
   ===================== ================== =========
   all (30)              28, 93.3%          85%
   control logic (20)    20, 100%           70%
   ===================== ================== =========

The command set one more mutant of the draw aside by its own rule, without
proof, and drew another in its place. It was mutant 5, the condition that
zeroes the address of a flush request, stuck at 0 in the logic of
``miss_addr``. No mutant was proved equivalent. The two survivors are listed
below, and neither has a test that catches it yet.

.. table:: Surviving mutants (run vplan-mutants)

   ==== ============================================ ==================================================
   No.  Change                                       Reason
   ==== ============================================ ==================================================
   10   stored tag bit 11 of set 14, way 3, stuck    the alias phase of ``latency`` gives line bit 15
        at 0 (``tp_l0_tags``)                        both values in every set but did not catch it;
                                                     the way that each resident took is not observed
   17   test enable of lane 2's clock gate stuck     ``test_mode`` reaches only the lanes' clock
        at 0                                         gates, where it keeps an idle lane's clock
                                                     running; no run raises it
   ==== ============================================ ==================================================

Three tests were added earlier for survivors: the tag alias phase of
``latency``, the rotating full lane and random park order of ``park_full``,
and level-0 sizes up to 2^24 with mip counts of 8 to 15 in a quarter of the
random descriptors. The first mutant run of the testbench also failed with
no mutant on, because the core reset was then driven at the rising edge and
reached the checkers and the netlist's flops at different edges. Both
resets now change on the falling edge.

9 Coverage
==========

The sign-off command measures line and branch coverage of the partition RTL
over all runs of the list together, and counts the instances of a module as
one. Each figure must reach 90%. The figures below come from run
vplan-coverage, on commit 3e6ffb3, made with the command below. CI runs the
same check as its step ``coverage_mau_tp``.

.. code-block:: text

   signoff run signoff/mau_tp.toml -D build=BUILD -j 3 --only coverage --out BUILD/coverage

.. table:: Coverage results (run vplan-coverage)

   ============ ================== ========
   Measure      Covered            Percent
   ============ ================== ========
   lines        819 of 819         100
   branches     325 of 325         100
   ============ ================== ========

One point in constant functions, or in code that constants switch off, is
not counted, as the command notes. No code is excluded from coverage, so the
sign-off configuration has no coverage exclusions. Before the bank model
sent a notify in the cycle of its WAIT, the branch of a miss entry in SENT
that gets WAIT with its notify in the same cycle was the only one missed.
A copy of the miss table that took such an entry to WAIT was seen to fail
``retry_wait_notify`` then, with lines not sent again for 5000 cycles.

10 Limits of the testbench
==========================

The limits below are known.

* The testbench does not start the design from a random state, which the
  sign-off gate-level runs do.
* ``lkp_ready`` and ``fch_valid`` are not checked in the first cycle of a
  core reset, because both come from registers that the reset clears at the
  end of that cycle. A lookup or fetch that transfers in that cycle is taken
  as dropped by the reset.
* Internal timing is not visible, so the R1 and victim cases sweep offsets
  around the expected cycle rather than hitting it by construction.
* The bank model keeps no tags and no claim. The choice between DATA and
  WAIT is random, and other partitions appear only as RETRY, spurious
  notifies, drawn drain lengths, lost arbitration and flushes drawn at a
  rate. The bound of section 8.5 is therefore not measured here.
* The flush start window leaves no room for the crossing's wire delay, the
  clock-to-output delay and the clock skew that section 6.3 adds to the
  2.0 ns. It holds for zero-delay simulation only.
* The tag alias phase of ``latency`` counts every hit from its start to its
  end, and does not exclude lines still in the L0 from an earlier pass.
  ``latency`` with seed 130, which is not in the run list, fails with "1
  hits on lines one tag bit from a resident" on the RTL of commit 3e6ffb3
  and on that of the first probe alike (run vplan-seed130). A copy of the
  testbench that printed the hit counter after each phase showed the hit
  in the fill phase of bit 18, polarity 0 (run vplan-alias-probe). A
  resident line drawn there was still in the L0 from the previous pass.
* A descriptor is never written while lookups to its surface are in flight,
  except in the ring reset cases, where both values are accepted.
* The age of a counter copy (at most 8 ring cycles) is not checked, because
  counters are read only at quiescence.
* A response without a request, or a request that gets no response, is
  never sent, because the protocol excludes both, so logic that guards
  against them is not exercised.
* ``test_mode`` is held low in every run, so the test enable of the lanes'
  clock gates is not exercised.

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
specification and shares no code with the RTL.

The testbench is made of the modules below.

.. table:: Testbench modules

   ======================= =======================================================================
   Module                  Function
   ======================= =======================================================================
   ``mau_tp_tb``           clocks, resets, lookup senders, fetch ready, ring master and ring
                           checks, descriptor shadow, the runs
   ``tp_fetch_scoreboard`` matches every fetch to an accepted lookup of its lane, measures latency,
                           checks the fetch hold rule and the ports during core reset
   ``tp_bank_model``       answers the miss port as the top does and checks the miss protocol
   ``tp_model_check``      hand-computed cases of the reference model, run at time zero
   ======================= =======================================================================

The core clock takes its period from ``+period_ns``, and the ring clock runs
at 4.0 ns from a phase that depends on the seed. Both resets change on the
falling edge of their own clock, so that the design and every checker see a
new level first at the same rising edge. All random choices come from one
generator per module, seeded from ``+seed``, so a run repeats exactly in
Verilator and in the four-state simulator. Every run has a watchdog of
400,000 core cycles and stops after 60 errors. A run ends with the line
``BENCH PASS``, or with ``BENCH FAIL`` after the ``BENCH ERROR`` lines that
name each fault with its core cycle.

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
which it was on the miss port, and may send a notify in any cycle. Its
answers follow sections 8.3 and 8.4, with these choices by share:

* a new request gets DATA, WAIT with a free entry of its bank, or RETRY;
  with no free entry (a limit of 1 to 4 entries per bank), WAIT turns into
  RETRY;
* a resend gets DATA or RETRY;
* for 64 cycles after a core reset every request gets RETRY;
* the notify of a WAIT comes in the same cycle as the WAIT, 1 to N cycles
  after it, or is held until the run releases it;
* notifies for entries that the partition does not wait on are sent at a
  set rate, as other partitions' fills;
* a flush request gets RETRY for a set time after the first one, and then
  DONE or RETRY.

DATA carries the reference line content, and every other response carries
random data.

3.3 Ring master
---------------

The ring master sends READ, WRITE and FLUSH requests with hop 0 on
``ring_clk`` and repeats a request that is REFUSED or lost in a ring reset.
Between requests it sends bubbles, requests for later nodes (hop 1 to 7) and
response words. A WRITE answered OK updates the testbench's copy of the
descriptors, unless a core reset started after the request was sent.

4 Checks
========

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
   a flush request carries address 0, comes only during a       7, 10       bank model
   FLUSH with no pending line, and never after its bank's DONE
   ``miss_valid`` low during core reset                         3.2         bank model
   a line that must be sent again is sent within 5000 cycles    8.4         bank model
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
                             with a second FLUSH merged into it: ``lkp_ready`` low while
                             flush requests are outstanding, STATUS busy, one DONE from
                             each bank, STATUS done; then new memory content and a FLUSH,
                             after which every line must miss again and carry the new keys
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

6 Running
=========

The sign-off command builds the testbench in Verilator and runs every line
of the run list with ``+period_ns=0.6667`` added. The file order is the
reference model, the RTL package, the other RTL files, the memory and cell
models, the ``tb/tp_*.sv`` modules and then ``tb/mau_tp_tb.sv``. The same list
runs in the four-state simulator with ``--top mau_tp_tb`` and the run's
plusargs.

7 Results
=========

The figures below come from ``signoff run signoff/mau_tp.toml --only
design,bench -j 2``, which built every run with Verilator 5.046
(``--binary --timing``) and ran it with its plusargs from the run list and
``+period_ns=0.6667``, on the partition RTL as it stood in the working tree
when this section was written. The results are listed below. The fetch count includes the
fetches made before a core reset.

.. table:: Results in Verilator

   ========================= ======== ======== ============== =========== =======
   Run                       Cycles   Fetches  Bank requests  Max latency Result
   ========================= ======== ======== ============== =========== =======
   ``workload``              4,371    15,096   916            37          pass
   ``latency``               18,566   8,017    7,961          39          pass
   ``backpressure``          8,837    6,079    4,193          338         pass
   ``merge``                 5,252    128      70             35          pass
   ``r1``                    5,438    340      220            71          pass
   ``victim_same_cycle``     10,357   565      442            122         pass
   ``park_full``             2,219    284      128            454         pass
   ``retry_wait_notify``     7,673    1,975    5,798          1,268       pass
   ``flush``                 4,958    12,268   293            59          pass
   ``ring``                  7,901    5,788    4,308          147         pass
   ``resets``                23,097   8,534    2,714          166         pass
   ========================= ======== ======== ============== =========== =======

The eleven runs took 0.9 s together. The fetch count of ``resets`` is
larger than its lookup count because the lookup count restarts at each core
reset. The ``workload`` run printed the
figures below.

.. table:: Workload figures

   ============================ ======= ===============================================
   Figure                       Value   Phase
   ============================ ======= ===============================================
   ``lookups_per_clock``        4.000   full L0 hit rate, 2,500 cycles
   ``miss_requests_per_clock``  1.000   one new line per clock in every lane, 500 cycles
   ``miss_lookups_per_clock``   4.000   the same phase
   ============================ ======= ===============================================

The same eleven runs also passed in the four-state simulator
(``--top mau_tp_tb --seed 1`` and the run's plusargs). A lookup held valid
across a core reset was taken 2 cycles after the reset ended, which
section 3.2 allows. The runs with the seeds 100 to 139 were not repeated
after the changes of section 8.

8 Mutants
=========

The mutant check was run with the command below. It builds the partition
as Yosys reads it, with the clock gate as a latch model, and runs every run
of the list against each drawn mutant.

.. code-block:: text

   signoff run signoff/mau_tp.toml --only mutants -j 6 --out build/tp_mutants/run

A first run failed with no mutant on. In ``resets`` the core reset was
driven with a nonblocking assignment from a task at the rising edge, and in
that build the checkers read the new level at that edge while the netlist's
flops read the old one. The scoreboard then took the next edge as the
reset's second one and found ``fch_valid`` still high from the cycle before
the reset. The fetch issuer itself clears ``fch_valid`` at the first edge
that samples the reset, as section 3.3 requires. Both resets now change on
the falling edge, which removes the race in every build. Three tests were
then added or widened for the survivors of that run:

* the tag alias phase of ``latency`` (compare and stored tag bits),
* a rotating full lane and a random park order in ``park_full`` (park
  slot entries and the reissue entry select of lanes 1 to 3),
* level-0 sizes up to 2^24 and mip counts of 8 to 15 in a quarter of the
  random descriptors (the mip offset terms of high levels).

The results of the two runs are given below.

.. table:: Mutant results

   ===================== ================== ================== =========
   Draw                  Before             After              Bar
   ===================== ================== ================== =========
   all (30)              23 caught, 76.7%   27 caught, 90.0%   85%
   control logic (20)    20 caught, 100%    20 caught, 100%    70%
   ===================== ================== ================== =========

One mutant of the draw was replaced as proved equivalent. The three
survivors of the second run are listed below.

.. table:: Surviving mutants

   ==== ============================================ ==================================================
   No.  Change                                       Reason
   ==== ============================================ ==================================================
   9    stored tag bit 11 of set 14, way 3, stuck    the alias phase gives line bit 15 both values in
        at 0 (``tp_l0_tags``)                        every set, but did not catch it; the way that
                                                     each resident took was not observed
   17   test enable of lane 2's clock gate stuck     ``test_mode`` reaches only the lanes' clock
        at 0                                         gates, where it keeps an idle lane's clock
                                                     running; no run raises it, and by reading of
                                                     ``tp_lane`` no port changes with it
   24   bit 0 of one term of lane 2's reissue entry  the random park order did not catch it; the slot
        select inverted (``tp_park``)                of that term was not traced
   ==== ============================================ ==================================================

9 Coverage
==========

The sign-off command measures line and branch coverage of the partition RTL
over all runs of the list together, and counts the instances of a module as
one. Each figure must reach 90%. The results below come from two runs of
``signoff run signoff/mau_tp.toml --only lock,design,bench,coverage``, the
first on the testbench before the change described below and the second on
the testbench as it stands. CI repeats the second as its step
``coverage_mau_tp`` (out folder ``build/mau_tp/signoff_coverage``).

.. table:: Coverage results

   ============================== ================== ==================
   Testbench                      Lines              Branches
   ============================== ================== ==================
   before the same-cycle notify   782 of 782, 100%   306 of 307, 99.7%
   as it stands                   782 of 782, 100%   307 of 307, 100%
   ============================== ================== ==================

The branch missed in the first run is a miss entry in SENT that gets WAIT
with the notify of its bank entry in the same cycle, which must go to SEND
and resend at once. Section 8.4 of the interface specification only keeps a
notify from overtaking its WAIT, so the two may arrive together. The bank
model now sends the notify of a quarter of the WAITs in ``retry_wait_notify``
in the cycle of the WAIT. A copy of the miss table that took such an entry to
WAIT was seen to fail that run, with lines not sent again for 5000 cycles.

One point in constant functions, or in code that constants switch off, is
not counted, as the command notes. No code is excluded from coverage, so the
sign-off configuration has no coverage exclusions. The eleven runs took
1.8 s of simulation together in the second run. The mutant check was run
again on this testbench (``--only mutants``) and caught 28 of 30 drawn mutants, with one more proved equivalent, and 20 of 20
in control logic. The survivors were mutants 9 and 17 of section 8.

10 Limits of the testbench
==========================

The testbench does not start the design from a random state, which the
sign-off gate-level runs do. ``lkp_ready`` and ``fch_valid`` are not checked
in the first cycle of a core reset, because both come from registers that
the reset clears at the end of that cycle. A lookup or fetch that transfers
in that cycle is taken as dropped by the reset. It cannot see internal timing, so the R1 and
victim cases sweep offsets around the expected cycle rather than hitting it
by construction. The bank model keeps no tags: the choice between DATA and
WAIT is random, and other partitions appear only as RETRY and spurious
notifies. A descriptor is never written while lookups to its surface are in
flight, except in the ring reset cases, where both values are accepted.
The age of a counter copy (at most 8 ring cycles) is not checked, because
counters are read only at quiescence. A response without a request, or a
request that gets no response, is never sent, because the protocol excludes
both, so logic that guards against them is not exercised.

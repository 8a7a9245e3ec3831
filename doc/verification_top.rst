..
   ===========================================================================
   verification_top.rst : top-level testbench plan and results
   ===========================================================================

##########################
Top testbench (``mau_tb``)
##########################

1 Design
========

The top testbench checks ``mau`` at its ports against the Gembloux-MAU
interface specification alone. It places the design once, as ``dut``, with
no parameter override, and models every neighbour: the four texture
processors on the lookup and fetch ports, the L2 fabric on the west edge and
the ring master on the east edge. Expected values come from the reference
model ``mau_ref_pkg``. The testbench never reaches inside the design.

The testbench is made of the modules below.

.. table:: Testbench modules

   ==================== ==========================================================================
   Module               Function
   ==================== ==========================================================================
   ``mau_tb``           clocks, resets, descriptor copies, line and lookup choice, the runs and
                        their figures, the check that every L2 request was needed by a lookup
   ``top_bench_tp``     one per processor: lookup driver, ``fch_ready``, scoreboard of every
                        lane, latency capture and the per-lookup progress watchdog
   ``top_bench_fabric`` L2 fabric on the credit link, with its line content and link checks
   ``top_bench_ring``   ring master with automatic repeat, and the check of every ring word
   ==================== ==========================================================================

The core clock takes its period from ``+period_ns``. The ring clock runs at
4.0 ns from a phase that depends on the seed, because the two clocks are
asynchronous. Both resets are driven asynchronously, at a random point
within a clock cycle, and are held for a whole number of periods of their
own clock. Every module draws its random choices from its own generator,
seeded from ``+seed``, so a run repeats exactly in either simulator. A run
has a watchdog of 200,000 core cycles, stops after 60 errors, and ends with
``BENCH PASS`` or with ``BENCH FAIL`` after the ``ERROR`` lines, each of
which names its core or ring cycle.

Loop bounds in ``mau_tb`` and ``top_bench_tp`` are variables and a few model
functions are called through single wrappers. Without this the simulator
that sign-off uses unrolls and copies the runs into one C++ function of over
100 MB, which does not compile in 15 minutes. The build now takes about one
minute with the RTL.

2 Neighbour models
==================

2.1 Texture processors
----------------------

Each lane has its own queue of lookups. A lane presents the next lookup with
a set probability and holds ``lkp_valid`` and the bundle until the transfer,
as section 5.2 requires. A lookup takes a ticket that is not in use in its
lane, counting on from the last one, so a fetch always names one lookup.
Runs aim at chosen lines through surface 1, a plain surface (no pipe XOR,
one mip level, 2047 tiles a row), in which tile (*x*, *y*) reads line
``meta_base + 2047 y + x``. Surface 0 covers a 4 x 4 tile working set of 16
consecutive lines, one in each L0 set. Surfaces 2 to 7 carry random
descriptors, four of them small enough to give L0 hits. Descriptor words are
written with noise in their unused bits, which the design must ignore.

At acceptance the scoreboard computes the expected fetch from the
descriptor in force and the line content. Where two outcomes are allowed
(memory changed while the lookup is in flight, or a ring reset during a
descriptor write), it keeps both. ``fch_ready`` is high in a set share of
cycles.

2.2 L2 fabric
-------------

The fabric follows section 9. After the core reset ends it returns its
request credits (3 or 15, by run) one per cycle from the first cycle, and
one more for each request it takes, 1 to 6 cycles later. It answers every
request with one fill after a random delay, in random order among those
due, and sends a fill only while it holds a fill credit. In a core reset it
drops every request, fill and credit in flight and restarts its counts. The
``core_reset_l2`` run also sends stray credits and fills with random tags
and data during the reset, which the design must discard. The fill data is
``line_content(line, generation)``. A run changes memory by raising the
generation. A run can hold back the fills of chosen lines until it
releases them, and can hold back returned credits. It can also hold every
fill of one bank, and such a fill then carries the content read when its
request arrived, as an L2 that serves a read before a later write to the
line.

2.3 Ring master
---------------

The ring master sends one word per ring cycle. A managed request is
repeated after REFUSED or after its slot was lost in a ring reset, and a
WRITE or FLUSH waits 5 ring cycles after the last one sent to its node. A raw
request is sent once and its status returned. The master also sends
bubbles, requests with hop 4 to 7 and response words. A descriptor copy is
updated only when all eight words of a surface have been answered OK.

3 Checks
========

The checks below run in every run.

.. table:: Checks

   ============================================================== ========= ================
   Check                                                          Section   Module
   ============================================================== ========= ================
   every accepted lookup gets exactly one fetch, in its own lane  5.3       ``top_bench_tp``
   and partition, equal to the model's fetch (order free)
   a fetch stays valid and stable until it transfers              5.2       ``top_bench_tp``
   no fetch for a ticket that no lookup waits on, so none         3.2, 5.3  ``top_bench_tp``
   survives a core reset and none is duplicated
   every lookup has its fetch within the progress limit (6,000    5.3, 8.5  ``top_bench_tp``
   cycles, 2,000 for the waiter of ``flood``, 1,500 in
   ``wait_notify`` and about 77,000 while ``refused`` streams
   into one bank)
   ``lkp_ready`` and ``fch_valid`` low in core reset, from 8      3.2       ``top_bench_tp``
   cycles after ``core_rst_n`` falls, and never unknown outside
   it
   ``l2_req_valid`` only with a request credit, and                9         ``top_bench_fabric``
   ``l2_req_valid`` and ``l2_fill_credit`` low in reset
   ``l2_req_tag[4:2]`` is the bank of ``l2_req_addr``             8.2, 9    ``top_bench_fabric``
   no tag or line requested again before its fill                 8.4, 9    ``top_bench_fabric``
   at most 4 fill credits held back, one in the cycle after       9         ``top_bench_fabric``
   each fill once the first four have come, all 4 back at rest
   every L2 request is a line that some accepted lookup needed    5.5, 9    ``mau_tb``
   a word leaves 4 ring cycles after it enters: a bubble as a     6.1       ``top_bench_ring``
   bubble, hop 4 to 7 less 4, a response word unchanged, a
   request as its response with hop 0 and other fields kept
   ERROR exactly for an undefined op or address                   6.2, 6.4  ``top_bench_ring``
   a word entered in the first ring cycle after a ring reset is   3.3       ``top_bench_ring``
   served (slots that overlap the reset are not judged)
   HIT_COUNT + MISS_COUNT equal the lookups since reset, and      6.4       ``mau_tb``
   MISS_COUNT is at least the number of first lookups of a line
   since reset or flush; STATUS as expected
   ============================================================== ========= ================

4 Runs
======

The runs below are listed in ``tb/mau_tb.runs``, one line of plusargs each,
as the sign-off configuration lists them. Every run starts with both resets
from power-up and writes all eight descriptors of all four partitions.

.. table:: Runs

   ====================== ====================================================================== ============
   Run                    Drives and checks                                                      Findings
   ====================== ====================================================================== ============
   ``workload``           latency from every partition to every bank; 16 lines warmed, then      R8
                          every lane of every partition valid in every cycle for 1,324 cycles;
                          960 lines brought into the banks, then each partition takes a new
                          line in all four lanes every clock, the four partitions in four
                          different banks; prints the three figures of section 5
   ``latency``            for every partition, bank and lane, one lookup that misses in L0 and   5.4
                          hits in the bank, alone in the design: ``fch_valid`` must come 15
                          cycles after the transfer; the same line again must come after 8;
                          then 1,600 L0 hits per partition on the 16 lines of surface 0 with
                          ``fch_ready`` high in 35% of cycles, so that a lane's data read
                          waits while the next hit is held behind it
   ``bank_conflict``      eight rounds of four partitions on one bank in one cycle, exactly one  8.5
                          served in 15 cycles; eight rounds on four banks, all four in 15;
                          a held fill with new requests from the other three partitions at
                          offsets of -14 to +14 cycles from the fill: the waiter's fetch must
                          come a fixed number of cycles after the fill, so its resend wins;
                          for each bank, four partitions read 16 bank hits each at once, and
                          while all four still wait their served counts may differ by at
                          most 4; 4 lines waiting in every bank with no request credit, then
                          credits returned: a bank may send again only after every other bank
                          with a line still waiting has sent one
   ``wait_notify``        all partitions miss one line together (WAIT and wait mask); a second   R3
                          and a third partition miss a held line 30 cycles before to 10 cycles
                          after its fill, which covers the cycle of the fill's grant;
                          shared random traffic with 70% valid, 80% ready and fills after 2 to
                          50 cycles
   ``flood``              three partitions send 64 new lines each to one bank with fills after   R4
                          20 to 40 cycles, so the bank's miss table stays full; the fourth joins
                          lines that wait for their fills, 16 times, with a 2,000-cycle
                          progress limit
   ``fill_race``          25 rounds: four lines fill one bank set, a fifth takes a victim way    R5
                          and its fill is held; two other partitions read the four old lines
                          from 16 cycles before to 8 cycles after the fill; for each bank and
                          each of its 4 miss table entries, four lines of one set wait for
                          held fills, a second partition waits on one of them and a new line
                          of the set arrives: the line whose fill is released must be fetched
                          from L2 once, so it stays until its waiters have DATA
   ``reset_first_access`` core reset in mid-traffic with memory changed, lookups waiting at its  R6
                          end (cleared descriptors read line 0, which was in the banks); after
                          it every line read before must carry the new content; then 64
                          cycles of scan shift at 10 ns with random ``scan_in``, both resets at
                          their minimum lengths together, an access on every lane and on the
                          ring in the first cycle after them, and the same content check
   ``core_reset_l2``      three core resets of 32 to 50 cycles with 3 request credits, fills     R7
                          and credits in flight and stray fills and credits during the reset;
                          after each, with credit returns held back, the design must send as
                          many requests as the credits it holds
   ``flush``              FLUSH of all four partitions with new memory content, idle and in      10
                          traffic, STATUS polled to done: every later fetch must carry the new
                          content; a second FLUSH one ring cycle after the first must be
                          REFUSED, and one during the flush is merged; six core resets, each
                          followed by a FLUSH of one partition while the banks clear their
                          tags, from each core phase of the ring clock, STATUS polled to done
   ``ring``               counters and STATUS zero after reset; lookups on all 32 surfaces;      6
                          nine undefined requests per node (WRITE to 0x40 and 0x80 among
                          them), then lookups on all 32 surfaces, which must use the
                          descriptors written before; 16 words for no node; a second
                          WRITE one ring cycle later REFUSED and a third after the crossing OK;
                          READs during a 200-cycle core reset REFUSED
   ``resets``             core reset alone in mid-traffic; ring reset alone in mid-traffic with  3
                          READs queued (core state kept, counters checked); each reset at its
                          minimum length (32 core cycles, 8 ring cycles), alone and together,
                          with an access in the first cycle after; a ring reset at each of 7
                          ring cycles of a descriptor write (either value, never a third); a
                          core reset at 13 points over 26 core cycles of a write (the
                          descriptor must read zero after it)
   ``refused``            TP1's bank requests refused while the other partitions keep the bank   8.5, 10
                          busy, in three cases run one after the other with the link idle
                          between them: four misses, a FLUSH, and a FLUSH repeated between a
                          bank's clear and TP1's DONE (section 4.1)
   ====================== ====================================================================== ============

Sign-off also runs every run on the synthesized netlist and on the final
netlist, each from three random start states and from all ones. At power-on,
and in the final netlist after the shift-like start of ``reset_first_access``,
the reset synchronizers and pipelines hold such a state. The testbench
therefore holds the design's assertions off and judges no port until edge 6
of each clock after both reset pins are low, and from that edge on it makes
the same checks as on the RTL.

4.1 Refused bank requests
-------------------------

The ``refused`` run checks the bank claim of Interface Specification section
8.5 and the flush restart rule of section 10, with TP1 as the partition under
test. The three cases share one run because the sign-off allows twelve runs.
Each case ends with the link idle and the counters checked.

The bounds come from section 8.5. A claim ends within *C* = 45 *P* + *L* +
110 cycles, where *P* = 24 is the longest repeat interval and *L* the fill
latency, and *k* refused requests of one partition at one bank are served
within 4 *k* *C* cycles. The cases below use their own *k* and *L*.

.. table:: Cases of the refused run

   ================ ============================================ ====================================
   Case             Drives                                       Bound
   ================ ============================================ ====================================
   misses           TP0, TP2 and TP3 present a new line of one   4 *k* *C* (19,168) with *k* = 4 and
                    bank in every lane and cycle, with fills 8   *L* = 8, plus 21 *P* + *L* + 42 (554)
                    cycles after each request. TP1 then          and 15, so 19,737 cycles from the
                    presents four more lines of the bank in one  presentation to the last fetch
                    cycle, four times.
   flush            The same three partitions stream at 50%      4 *k* *C* (4,764) with *k* = 1 and
                    valid, with fills 1 cycle after each         *L* = 1, plus 2 x 6, so 4,776 cycles
                    request, while TP1 is flushed ten times.     from the OK answer to ``lkp_ready``
                                                                 high
   flush restart    16 rounds of a second FLUSH of TP1 after a   none, every line fetched after the
                    bank's clear for its first FLUSH, as below.  clear must carry its new key
   ================ ============================================ ====================================

For the misses, 4 *k* *C* covers the four requests up to their WAIT. The
last entry is then freed within 21 *P* + *L* + 42 cycles, the time that
section 8.5 gives for the live entries to run out, and this includes the
notify and the resend. The partition's own stages before its request and
after the DATA are bounded by the 15-cycle L0-miss latency of section 5.4.

For the flush, the flush request at the contended bank is the one refused
request. A claim ends only when its holder is no longer owed, which for a
flush request is its DONE, so 4 *C* runs from its first RETRY to its DONE
and includes the bank's drain and clear. The bound adds one request trip of
section 7 (6 cycles from the miss register to the registered response) at
each end, for the first request up to its RETRY and for the DONE's way back.
The crossing of section 6.3 lies before the OK answer, from which the time
is counted. Steps 2, 3 and 5 of section 10 have no figure in the
specification and add nothing, and TP1 has no lookups in flight then.

While the streams run, every lookup's progress limit is raised to the
bound for 16 refused requests (64 *C* plus the same additions, 77,241
cycles at *L* = 8 and 76,786 at *L* = 1), because a streaming partition can
have all 16 of its miss entries refused at the bank.

The restart case needs a second FLUSH that reaches TP1 after the bank has
cleared its tags for TP1's first FLUSH and before TP1 has its DONE from that
bank, with a line brought into the bank in between. In each round a line of
a random bank waits for a held fill, TP2's FLUSH starts the bank's drain,
and TP1's FLUSH, sent 40 cycles after TP2's is answered, joins the bank's
record. By section 8.3 TP2 then holds the bank's claim, strict, through the
drain and the clear. TP0, TP2 and TP3 stream new lines of the bank, TP2 once
its own flush is done. The held fill is released 0 to 7 cycles later by
round, so that the clear falls at each phase of the bank's repeats. From
the release on, the fabric holds every fill of the bank with the content
read at its request. One cycle after the bank's first line request after
the clear, memory is rewritten and TP1 gets its second FLUSH. The fills are
released once it is answered. When both flushes are done, TP1 reads every
line that the bank fetched after its clear in all four lanes and must get
the new keys. A round counts as reached when the bank requested a line
after its clear and ``lkp_ready`` of TP1 stayed low from its first FLUSH to
the answer of the second.

TP1 gets its DONE at the first of its flush requests that wins the bank
after the clear, whether it holds the claim or not. A monitor of the bank's
decisions, used while the case was written and not kept, showed that the
interleaving is reached only in rounds where the bank's four entries fill
while TP3 or TP0 holds the claim. That claim then turns strict and wins the
bank against TP1 until the second FLUSH has started. In the reached rounds
of seed 14 the monitor also showed that TP1 had sent the bank a flush
request of its first FLUSH without a DONE when the second FLUSH started, so
the first DONE after the restart is the one that section 10 does not count.
The run fails if no round reaches the interleaving. Seeds 21 and 22 reached
it in 2 and 3 of 16 rounds, in the four-state simulator.

The case results are given below for seed 14, on the RTL with the bank
claim and on the RTL before it (commit 34d06bc). The old RTL was run in
Verilator with the same testbench, and the run stopped at 60 errors.

.. table:: Results of the refused run, seed 14

   ================ ========================================== ==========================================
   Case             RTL with the claim                         RTL before the claim
   ================ ========================================== ==========================================
   misses           all four fetched within 239 cycles,        2 misses without a fetch after 19,737
                    longest lookup 237 cycles                  cycles (ERROR at cycle 22,123)
   flush            ended within 126 cycles of its OK          not ended after 4,776 cycles (ERROR at
                                                               cycle 28,779)
   flush restart    reached in 4 of 16 rounds (1, 4, 9 and     reached in 13 of the 15 rounds that ran,
                    11), new keys in every round               old keys read in the 12 of them checked
                                                               before the stop
   run              BENCH PASS in 3.2 s                        BENCH FAIL in 5.1 s
   ================ ========================================== ==========================================

The arbiter of commit c79c2a9 decodes the same order from its pointer and
claim registers. On it the refused run gave the same figures in the
four-state simulator (misses within 239 cycles, the flush within 126
cycles, the restart in rounds 1, 4, 9 and 11) and passed. On a copy of that
arbiter whose order leaves the claim out, the run failed with 65 errors,
the first at cycle 22,086 on two misses of bank 6 without a fetch after
19,737 cycles.

5 Figures
=========

The ``workload`` run prints the three figures below. Sign-off takes its
figures from that run.

.. table:: Figures

   ================================= ========================================================= ==========
   Figure                            Measured as                                               Target
   ================================= ========================================================= ==========
   ``partition_lookups_per_clock``   lowest of the four partitions' accepted lookups per       4
                                     clock over 1,024 cycles of L0 hits, ``fch_ready`` high
   ``bank_requests_per_clock``       new lines served per clock over the four partitions in    4
                                     512 cycles, each line already in its bank and not in the
                                     partition's L0, one bank request each
   ``bank_hit_latency_cycles``       largest over every partition and bank of the L0-miss      8 at most
                                     latency less 8 less 1
   ================================= ========================================================= ==========

6 Results
=========

The runs below were made by the sign-off bench check, which builds the
design and the testbench in Verilator and runs each line of
``tb/mau_tb.runs`` with ``+period_ns=0.6667``. Its output folder (``OUT``)
lay outside the checkout.

.. code-block:: sh

   signoff run signoff/mau.toml -j 3 --only design,bench --out OUT

The ``workload`` run printed the figures below.

.. table:: Measured figures

   ================================= =========
   Figure                            Value
   ================================= =========
   ``partition_lookups_per_clock``   4.000
   ``bank_requests_per_clock``       4.000
   ``bank_hit_latency_cycles``       6
   ================================= =========

Every run passed. The check reports only the total time, so each run's
command line from that check was repeated alone, one after the other, for
the times below.

.. table:: Run results

   ========================================= ======== ========
   Run                                       Result   Time
   ========================================= ======== ========
   ``+test=workload +seed=1``                pass     1.6 s
   ``+test=latency +seed=2``                 pass     1.0 s
   ``+test=bank_conflict +seed=3``           pass     1.7 s
   ``+test=wait_notify +seed=4``             pass     1.0 s
   ``+test=flood +seed=2``                   pass     0.7 s
   ``+test=fill_race +seed=6``               pass     2.5 s
   ``+test=reset_first_access +seed=7``      pass     1.4 s
   ``+test=core_reset_l2 +seed=8``           pass     1.2 s
   ``+test=flush +seed=9``                   pass     1.8 s
   ``+test=ring +seed=10``                   pass     1.1 s
   ``+test=resets +seed=11``                 pass     5.4 s
   ``+test=refused +seed=14``                pass     3.2 s
   ========================================= ======== ========

The twelve runs take 20.2 s together (``rtl_simulation_s``) on a shared
machine, and the bench check takes 77 s with the build. The ``refused`` run
also passed in the four-state simulator, with the same figures. The other
runs were not repeated there after the changes of section 7.

Each check of section 3 that the RTL did not trip was seen to fail at least
once on a behavioural stand-in of the top, kept outside the repository, with
deviations built in: latencies one cycle long, a reset synchroniser on the
ring that drops the first words, lost credits after reset and a miss path
without resend priority. The checks added for section 7 were each seen to
fail on the mutant that they answer.

7 Mutants
=========

The mutant check draws 30 mutants over all modules and 20 in control
logic, and a mutant is caught when a run fails or hangs. The bars are 26 of
30 and 14 of 20. The table below gives four checks. The first two were made
before and after the tests of the next table, on the RTL before the bank
claim. The third was made on the RTL with the bank claim and the twelve runs
of section 6, and the fourth is that of the top's whole sign-off run on the
arbiter of commit c79c2a9.

.. table:: Mutant results

   ============================== ============ ============ ==============================
   Check                          All          Control      Output
   ============================== ============ ============ ==============================
   before the tests               24 of 30     17 of 20     earlier run, older testbench
   after the tests                27 of 30     19 of 20     ``build/mau/signoff_mutants``
   RTL with the bank claim        26 of 30     19 of 20     ``OUT``, outside the checkout
   arbiter of commit c79c2a9      27 of 30     19 of 20     sign-off run signoff-top-7
   ============================== ============ ============ ==============================

The first two were made with the command below, which CI repeats as its
step ``mutants_mau``. The third was made with ``-j 3 --out OUT`` instead.

.. code-block:: sh

   signoff run signoff/mau.toml -j 4 --only mutants --out build/mau/signoff_mutants

The RTL of the lanes changed between the first two checks (the input
register moved to the free clock), and the draw was the same. The survivors
of the first check were answered by the tests below, each written from the
interface specification. The last row answers a survivor of an earlier check
on the RTL with the bank claim, which caught 25 of 30. The restart case was
then changed so that TP2 streams too, and the rewrite waits one edge after
the bank's request, so that the fabric has read the old content.

.. table:: Tests added for survivors

   =========================================================== ================= ===================================
   Survivor                                                    Run               Test
   =========================================================== ================= ===================================
   ``u_tp3.u_ring_node.accept`` takes a request that is not    ``ring``          lookups on every surface after the
   answered OK (6.2)                                                             undefined WRITEs
   ``gen_bank[0]`` arbiter picks the last candidate after the  ``bank_conflict`` four partitions on each bank, served
   pointer (8.3)                                                                 counts at most 4 apart
   ``u_l2.upper`` keeps the banks below the last grant (9)     ``bank_conflict`` L2 request order with four lines
                                                                                 waiting in every bank
   ``u_tp2.g_lane[0].u_lane.ram_enable`` stuck at 1 (5.3)      ``latency``       L0 hits with ``fch_ready`` high in
                                                                                 35% of cycles
   ``gen_bank[1]`` miss table entry freed while its wait mask  ``fill_race``     one L2 request for a line kept for
   is not empty (8.4)                                                            its waiter
   ``u_tp1.u_flush.bank_stale`` never set, so the first DONE   ``refused``       second FLUSH after the bank's clear
   after a restart counts (10)                                                   and before TP1's DONE (section 4.1)
   =========================================================== ================= ===================================

The survivors of the last check are listed below. None was proved
equivalent, and each stays without a test for the reason given.

.. table:: Survivors

   ============================================================ ===================================================
   Survivor                                                     Reason
   ============================================================ ===================================================
   ``u_tp0.u_miss_table.victim_pointer`` never moves (all)      the L0 replacement is not specified (5.6), and the
                                                                counters are checked only as a sum and a lower
                                                                bound on misses
   ``gen_bank[1]`` pseudo-LRU bit of set 30 stuck at 1 (all)    the choice is specified only as pseudo-LRU among
                                                                free ways (8.2), and the stuck bit still spares
                                                                the most recently used way
   ``gen_port[0]`` request relay resets ``bank_resend[0]`` to   the bit acts only at the first edge after the
   1 (all)                                                      core reset, when every bank still clears its tags
                                                                and answers RETRY, and no run showed a difference
   ``gen_bank[3]`` claim held in reset while the core runs      without its claim, bank 3 served TP1's four misses
   (all)                                                        under the streams of ``refused`` in 471 cycles
                                                                (seed 22, 275 with the claim), far within the
                                                                bound of section 8.5, which is the only rule on
                                                                the claim that the ports show
   ``u_tp2.g_lane[3].u_lane.reset_seen`` stuck at 0 (control)   every lane register with a reset also opens the
                                                                lane clock gate while it is set, so only a random
                                                                power-up state shows it, and the mutant runs start
                                                                from zeros
   ============================================================ ===================================================

8 Coverage
==========

The coverage check counts the lines and branches of the RTL reached by all
runs together, with the bar at 90% of each. The figures in the table come
from the twelve runs of section 6, on the RTL with the bank claim, in a
check made with the command below (``OUT`` outside the checkout).

.. code-block:: sh

   signoff run signoff/mau.toml -j 3 --only coverage --out OUT

.. table:: Coverage

   ============ ============== =========
   Measure      Covered        Percent
   ============ ============== =========
   lines        1,296 of 1,296 100.00
   branches     489 of 490     99.80
   ============ ============== =========

The points left out by ``[[coverage.exclude]]`` in ``signoff/mau.toml`` are
listed below with their reasons.

.. table:: Coverage exclusions

   ================== ============================================ ===============================================
   Module             Text                                         Reason
   ================== ============================================ ===============================================
   ``top_bank_table`` ``default: begin``                           ``state`` uses five of its eight codes and
                                                                   ``flush_state`` three of its four, and no item
                                                                   or reset writes another code
   ``top_bank_table`` ``if (written && written_entry == ...)``     an entry leaves ``ENTRY_GRANTED`` at the next
                                                                   edge, because ``top_bank`` registers the same
                                                                   fill into ``s2_fill`` and ``s2_fill_entry`` at
                                                                   its grant edge, on a clock that
                                                                   ``fill_valid`` keeps running
   ================== ============================================ ===============================================

One point remains uncovered, the ``notified`` arm of the WAIT response in
``tp_miss_table``, which needs a notify in the same cycle as the WAIT that
it answers. It was not shown to be unreachable, so it is not excluded. The
``flush_late`` branch of ``top_bank_table``, which an earlier check left
uncovered, is reached by the twelve runs together.

9 Limits of the testbench
=========================

The testbench does not check the items below.

* The round-robin order among new requests at a bank is checked only as
  fairness: one of four same-cycle requests is served first, a resend is
  not delayed by new requests, and four partitions streaming into one bank
  stay within 4 lines of each other.
* The bank's pseudo-LRU choice and the L0 replacement are not checked,
  because the specification defines neither beyond the free ways.
* The exact cycle of a bank's fill grant is not visible, so R3 and R5 are
  covered by sweeps of offsets around the fill, not by one aimed case.
* A lookup that is still allocating its bank entry has no progress bound
  from the specification, so the 6,000-cycle limit is the testbench's own.
  In ``workload`` one lookup of the preload burst took about 3,400 cycles.
* Descriptor writes during lookups to the same surface, and changes of the
  key-to-sector table while lookups wait, are not exercised.
* ``lkp_ready`` is only required to rise no earlier than the first cycle
  after the core reset, so the first-cycle lookup is held until it is taken.
* Scan shift in the RTL changes no state, because the chains are stitched
  after placement, so the shift-like start does not randomise flops.
* The first cycles after power-up are not used to test first-cycle access,
  which the ``resets`` and ``reset_first_access`` runs cover.
* Only ``LANES`` of 4 is tested.
* On the RTL before the bank claim, the flush case of ``refused`` fails
  only for some seeds (14, 15 and 17 of seeds 12 to 17), because the old
  round robin lets TP1's flush request through whenever its repeat falls on
  a free turn. The run uses seed 14.
* The restart case of ``refused`` is timed from the ports and reaches its
  interleaving in 4 of 16 rounds with seed 14. A change of the bank's
  timing can leave it unreached, and the run then fails.
* The bounds of ``refused`` add nothing for steps 2, 3 and 5 of the flush,
  which have no figure in the specification.
* ``refused`` has not been run on the netlists yet.

10 Latency on the routed netlists
=================================

The ``latency`` run of section 4 is repeated on the routed netlists by
``make latency-netlist``. The top's netlist is simulated with the
partition's netlist in each of its four places, the kit's cell models and
the memory models in ``sim/macros/``, in four states. The cell models are
the renamed copies that the scan shift check uses, with no delays except
10 ps at every flop output. The plusargs are those of the run's line in
``tb/mau_tb.runs``, and the testbench holds the scan inputs low. The netlist
starts from unknown values, so the start window of section 4 applies.

For each partition, bank and lane the testbench prints the bank hit
latency, which is the L0-miss latency less 9 cycles as in section 5.
``checks/latency_table.py`` reads the log into a table of partitions by
banks, each entry being the largest of the four lanes, and writes it to
``latency.txt`` in the output folder (``build/mau/latency_netlist`` by
default). The target fails unless all of the conditions below hold.

* The simulator exits with 0 within ``CHECK_TIMEOUT`` (900 s).
* The last line of the log is ``BENCH PASS``, and no line starts with
  ``ERROR`` or ``BENCH FAIL``.
* Every line that starts as a latency line can be read, and none is
  repeated.
* All 128 measurements (32 pairs of four lanes) are found.
* No entry exceeds 8 cycles, the limit in section 7 of the block
  specification.

``make latency-netlist-fault`` copies the log of the last run twice, once
with tp2 bank 5 lane 1 at 9 cycles and once without the lines of tp3
bank 7. The intact copy must pass and both altered copies must fail.

The run ``latency-net-1`` gave the table below, in core cycles.

.. table:: Bank hit latency on the routed netlists, run latency-net-1

   ========== ======= ======= ======= ======= ======= ======= ======= =======
   Partition  Bank 0  Bank 1  Bank 2  Bank 3  Bank 4  Bank 5  Bank 6  Bank 7
   ========== ======= ======= ======= ======= ======= ======= ======= =======
   tp0        6       6       6       6       6       6       6       6
   tp1        6       6       6       6       6       6       6       6
   tp2        6       6       6       6       6       6       6       6
   tp3        6       6       6       6       6       6       6       6
   ========== ======= ======= ======= ======= ======= ======= ======= =======

Every lane of every pair measured 6 cycles, as on the RTL, and the run
ended with ``BENCH PASS``. The simulator exited with 0 after 5 s, and the
whole target took 6 s with 4 threads. The fault target passed the intact
copy of that log and failed both altered copies. The runs latency-net-2 and
latency-net-3, on the netlists of route-2 and route-3, gave the same table.

The run is functional only. It counts the cycles of the netlist's logic and
says nothing of whether its paths meet the 1.5 GHz period, which the flat
timing check covers. The memories are behavioural models that return read
data one clock after the address, as the RTL assumes. The latency is
derived at the ports from the L0-miss latency, because the testbench does
not reach the partition's miss port. Only one seed was run, from the
four-state start.

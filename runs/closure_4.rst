..
   ===========================================================================
   closure_4.rst : the partitions' clock balance at FF, the top's output margin
   ===========================================================================

#####################################################################
The partitions' clock balance at FF and the top's output margin
#####################################################################

The runs below start from commit 829686d, whose layouts are budget-4 and
route-4 (release-2, ci-7). The partition is not changed. Each trial is the
committed flow with the changes named, and only the top's ECO stage ran
again, alone, on route-4's routed top database, with the top at 7 threads
as pinned. The ECO figures are the router's own timer on the written SPEF
(setup at SS, hold at FF); sign-off figures are ``signoff run --only
slack,electrical`` and ``--only clocks`` on the trial's files; flat timing is
the committed script at SS and FF on the trial's netlists and SPEF. Both
changes were committed (0de06de) and built by ``make signoff`` from a clean
clone (release-4, section 4).

.. table:: Runs

   ========== ============================================ =============== ============== ============
   Run        Change                                       Top ECO         Top sign-off   Flat timing
                                                           setup / hold    setup / hold   setup / hold
                                                           (ps)            (ps)           (ps)
   ========== ============================================ =============== ============== ============
   route-4    none (release-2's layouts)                   +0.36 / -1.98   +5.6 / -0.9    +0.36 /
                                                                                          +2.43
                                                                                          (flat-4b)
   bal-a      the ECO reads the constraints again after    +0.38 / +0.76   +10.4 / +3.7   -4.06 /
              the parasitics and balances the partitions'                                 +5.33
              clock pins at FF (section 2)
   bal-b      bal-a, and the ECO repairs the top's L2      +1.20 / +0.83   +12.1 / +3.3   +1.20 /
              outputs and core scan outputs to a 25 ps                                    +5.29
              margin (section 3)
   ========== ============================================ =============== ============== ============

1 The hold miss at the lookup inputs
====================================

Route-4's top missed hold at FF by 0.9 ps at ``tp3_lkp_valid[1]``, a die
input whose wire runs to ``u_tp3``'s pin with no top cell. The path's
arrival is the same at all four copies (1.2 ps of wire after the
reference); what differs is the clock at the partition's pin. Read by the
router's timer on route-4's SPEF, with the constraints read after the
parasitics, the late arrivals at FF were 198.2, 195.4, 200.3 and 203.4 ps
at ``u_tp0`` to ``u_tp3``, and the mean arrival at each copy's registers
(the pin's arrival, midway between early and late, plus the view's mean
latency) stood against the mean at the top's registers as follows:

.. table:: Balance of the copies on route-4 (ps; positive is late at FF, early at SS)

   ======== =========== ===========
   Copy     Late at FF  Early at SS
   ======== =========== ===========
   u_tp0    1.8         4.6
   u_tp1    -0.8        7.5
   u_tp2    3.8         3.0
   u_tp3    6.7         -0.2
   ======== =========== ===========

The clock tree stage balances the copies at SS on placement estimates
(Floorplan document, section 4.6), and ``u_tp3`` stands within 0.2 ps of
the top there. Its branch, ``clkbuf_3_1_0_core_clk`` to
``clkbuf_4_1__f_core_clk`` to the leaf ``clkbuf_leaf_0_core_clk``
(``BUFx3``, one load), slows less from FF to SS than the top's own tree
(its pin at 192.3 ps mid at FF and 306.0 ps at SS, a ratio of 1.59, against
1.66 for the top's register mean of 344.9 and 572.5 ps), so a copy balanced
at SS is late at FF, where the lookup inputs have no hold in hand. A probe
swapped buffers of that branch to their SLVT twins, which have the same
footprint and pins: the leaf made ``u_tp3``'s pin 2.75 ps earlier at FF and
7.5 ps at SS, and ``clkbuf_4_1__f_core_clk``, which feeds the leaves of
``u_tp2`` and ``u_tp3`` alone, 3.7 ps and 10.4 ps.

2 The balance at FF on the routed top (bal-a)
=============================================

The ECO stage now reads the constraints again once the extracted wires are
in, and balances the copies before its repair: each step takes the SLVT
swap, among the LVT buffers that clock partitions alone, that leaves the
latest copy least late at FF, as long as no copy gets more than 17 ps early
at SS, the headroom of the partition's input budget (Constraints document,
section 4.1). On route-4 it took ``clkbuf_4_1__f_core_clk`` and stopped,
since the leaf of ``u_tp3`` would have put that copy 17.9 ps early at SS:

.. code-block:: text

   balance routed: clkbuf_4_1__f_core_clk BUFx12_ASAP7_75t_L to SLVT, latest copy now 3.0 ps late at FF
   balance routed: no swap helps, latest copy 3.0 ps late at FF
   balance routed: u_tp0 core_clk ends 1.8 ps late at FF, 4.5 ps early at SS
   balance routed: u_tp1 core_clk ends -0.8 ps late at FF, 7.5 ps early at SS
   balance routed: u_tp2 core_clk ends 0.2 ps late at FF, 13.5 ps early at SS
   balance routed: u_tp3 core_clk ends 3.0 ps late at FF, 10.4 ps early at SS

The sign-off's slack check then passed every item (hold +3.7 ps at FF on
``tp3_lkp_valid[1]``, setup +10.4 ps at SS). Flat timing missed setup at SS
by 4.06 ps on ``l2_req_addr[1]`` and by 1.7 ps on ``l2_req_addr[24]``:
timed flat, the register nearest the mean arrival is now
``u_tp3/g_lane[3].u_lane.skid[26]``, whose clock the swap moved earlier at
SS, at 536.3 ps with 17.4 ps of reconvergence credit against the L2 output
register. This is the difference between the references of the top alone
and the flat die that run park-b found at the core scan outputs
(Constraints document, section 3).

3 The top's output margin (bal-b)
=================================

Bal-b adds to bal-a the repair margin of run park-d: the ECO repairs the
paths to the top's L2 outputs and core scan outputs to budgets 25 ps tighter
than the constraints, from a file that the flow alone reads, and its
reports read the constraints alone again. The ECO ended after its rounds
at +1.20 ps setup and +0.83 ps hold on the router's timer. On its files:

.. code-block:: text

   pass setup/func/SS: 0.012096 ns (at least 0), u_l2.fill_valid[3]$_DFF_P_/QN to gen_bank[3].u_bank.gen_tag[3].u_tag.u_ram/wd_in[0]
   pass hold/func/FF: 0.00328 ns (at least 0), tp3_lkp_valid[1] to u_tp3/lkp_valid[1]
   fail slew/func/SS: 24 pins over; worst gen_bank[4].u_bank.s3_hit_way[0]$_DFF_P_/SE 0.3864 ns (at most 0.32)
   fail port_buffers: 1800 ports meet logic with no buffer or pad between
   PASS  clocks       16 of 16 items passed
   pass slew/func/TT: 58.553 ps (at most 60), u_l2.fill_data_port[29]$_DFF_P_/CLK; 0 of 9103 pins over
   pass port_skew/func/FF/core_clk: 0.015051 ns (at most 0.033335)

Flat timing passed at +1.20 ps setup and +5.29 ps hold, and the port
registers across the levels lie within 13.0 to 19.3 ps of each other on the
core clock and 2.3 to 10.8 ps on the ring clock, at SS and FF (route-4:
13.8 to 20.0 and 2.3 to 10.9). The electrical check is open as before, on
the 1,800 unbuffered TP ports and now 24 scan enable pins (23 on route-4).

4 Whole sign-off of bal-b (release-4)
=====================================

``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` ran on a clean
clone of commit f384da7 in 95.2 minutes. It built the partition's routed
DEF of budget-4 again (md5 c5600eb4) and the top's of bal-b (e2a6bbe6),
from route-4's routed database. The partition ended SIGNOFF PASS with 28
checks, with the figures of signoff-tp-4 (setup +4.6 ps, hold +6.2 ps,
95.02 mW). The top ended SIGNOFF OPEN with 25 checks passed, slack, clocks
and levels among them:

.. code-block:: text

   SIGNOFF OPEN mau (not signed off): 25 passed; open: ir, drc, electrical, goals
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   fail slew/func/SS: 24 pins over; worst gen_bank[4].u_bank.s3_hit_way[0]$_DFF_P_/SE 0.3864 ns (at most 0.32)
   fail port_buffers: 1800 ports meet logic with no buffer or pad between
   fail drop/VDD: 3.9809 % (at most 2.5), 27.9 mV at u_tp2 (86.724, 86.367)
   fail drop/VSS: 4.6213 % (at most 2.5), 32.3 mV at u_tp2 (86.724, 86.751)
   fail rule/M4.S.2: 1020 of 'Min. horizontal spacing between M4 : 40nm'
   fail rule/M4.W.5: 60 of 'Min. horizontal width of M4 : 44nm'
   fail die_area_um2: 1.8476e+05 (at most 1.7026e+05)

The top's power is 579.2 mW, with each partition at its run's 95.02 mW.
The project's checks in the same make: flat timing passed at +1.20 ps setup
at SS and +5.29 ps hold at FF, and port skew at 13.0 to 19.3 ps (core clock)
and 2.3 to 10.8 ps (ring clock); the bank hit latency on the routed
netlists and the sustained workload (4.000 bank requests and lookups per
clock) passed; scan shift passed on all 8 and 40 chains; the four-state
runs passed; the routed netlists of both levels were proved equal to the
RTL. The channel check (1 marker), the floorplan check (the top's 47.3%
starting utilization) and the figures (38 of 39, the partition memory's
orientation) failed, each on its row. ``--record`` wrote the figures to
the clone's run table, which the repository takes.

5 CI on the release commit (ci-8)
=================================

``bash .ci/run`` on a clean clone of commit f384da7, with an empty HOME,
ended CI PASS in 43.3 minutes (2,597 s). It built the routed DEFs of
budget-4 and bal-b again (c5600eb4, e2a6bbe6), passed flat timing at
+1.20 and +5.29 ps, and left the steps ``channel``, ``figures`` and
``floorplan_check`` open on their rows of ``signoff/pending``; no step
failed or stood stale.

6 Release bars on the top (release-top-2)
=========================================

``signoff run signoff/mau.toml --release -j 12`` on release-4's build
folder took 28.1 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL mau (not signed off): 26 passed; failed: ir, drc, electrical, goals

Slack, clocks, levels and record passed (record: the run's figures within
2% of the run table that release-4 wrote); the four failures are the open
rows, with the figures of section 4. The partition's release bars were not
run again: its routed DEF is the one that release-tp-1 judged.

7 CI with the disk and verdict checks (ci-9, ci-10)
===================================================

The CI run of the last landing stopped on a full disk: six steps, among
them ``layout_mau`` and ``bench_mau``, could not write their verdicts, and
the run printed CI PASS beside them. Commit b01a6a0 makes CI fail when
``build/`` has under 15 GB free and when any step leaves no verdict; both
checks were seen to fail once, on a demand of 100,000 GB and on a copy of
the script with all but two steps taken out (34 steps named without a
verdict).

``bash .ci/run`` on a clean clone of commit b01a6a0, with an empty HOME,
ended CI PASS in 51.9 minutes (3,115 s). It built the routed DEFs of
budget-4 and bal-b again (c5600eb4, e2a6bbe6), passed flat timing at
+1.20 and +5.29 ps, left ``channel``, ``figures`` and ``floorplan_check``
open on their rows, and its ``build/`` held 9.3 GB at the end.

Its longest path was the routed and early sign-off checks of both levels,
run one after the other beside the netlist checks (2,319 s of its
3,115 s). Commit d51292c runs each level's pair beside the other level's.
On a clean clone of that commit (run ci-10) CI passed in 41.4 minutes
(2,482 s), with the same DEFs and flat timing figures, and the machine's
memory in use peaked at 37.1 GB of 48 with the load at 14.9 on 15 cores,
sampled every 20 s while the layout's checks and the top's mutants ran
together.

.. table:: CI's time on the same layouts

   ========= ========= ========================================== ==========
   Run       Commit    Routed and early checks                    CI time
   ========= ========= ========================================== ==========
   ci-9      b01a6a0   one after the other (2,319 s)              51.9 min
   ci-10     d51292c   each level's pair beside the other's       41.4 min
                       (1,512 s and 1,400 s)
   ========= ========= ========================================== ==========

8 The supply grid's drop by segment, and M8 and M9 at 5.4 um (ir-5)
===================================================================

The sign-off's current per segment of release-4 (``ir/VDD.current.csv`` and
``ir/VSS.current.csv``) was read with each wire's resistance taken from its
layer's sheet resistance in the same run and the strap widths of the
floorplan. The segments with the largest drop are:

.. code-block:: text

   12.92 mV M6 (440.56,48.95)-(445.96,48.95)  1.81 mA  u_tp3 supply strap
   11.61 mV M9 (447.47,37.19)-(447.47,46.62)  4.91 mA  beside a VSS pad
   11.21 mV M6 (86.72,253.45)-(89.56,253.45)  3.00 mA  u_tp0 supply strap
   10.65 mV M8 (440.79,47.83)-(445.73,47.83)  8.61 mA  beside a VSS pad

Two paths carry most of the drop. Each partition's current runs along its
own M6 supply straps (0.288 um wide) to the straps' middle, on the
partition's centre line (x = 86.72 and 439.67 um), where the analysis
takes it, and the worst figure of each rail is at that line (27.9 and
32.3 mV). The top's own cells, at most 19.0 mV on VSS (2.71%, near
(83.5, 175.5) um), are fed through single M9 and M8 straps for the first
10 um from each feed point. Signals stop at M7, so M8 and M9 are free for
power.

Ir-5 built the top of release-4 again with M8 and M9 at 5.4 um per net
(1.7 um wide, 1.0 um apart), which gives each pad about twice the straps
and each M7 strap an M8 strap of its net every 5.4 um. The placer's routing
estimate changed in the third decimal (top 1% at 1.480 of the target
against 1.477), the placement moved, and the route stage's global-route
timing read -72.4 ps against -59.9 ps. Its repair then inserted 17,242
buffers, where release-4's inserted none, and global routing overflowed by
5,863, about the 5,865 of route-4a. Detailed routing was stopped with
60,000 shorts, and no drop figure was taken. The 110 ps that route-4a was
charged with therefore comes from the flow's response to a small change in
placement, not from tracks that the grid takes.

.. table:: Top with M8 and M9 at 10.8 um and 5.4 um

   ============ ============= ============= ============== ============ ============
   Run          M8 and M9     Placed slack  GR slack       Route-stage  GR overflow
                per net       (ps)          before repair  buffers      after repair
   ============ ============= ============= ============== ============ ============
   release-4    10.8 um       +36.45        -59.9          0            197
   ir-5         5.4 um        +10.43        -72.4          17,242       5,863
   ============ ============= ============= ============== ============ ============

Two fixes follow from this and were not run: an upper mesh built after
routing, whose vias land on the M7 straps alone, so that placement and
routing stay as they are, and wider M6 supply straps in the partition,
which would rebuild every level.

9 Not run
=========

A second swap for ``u_tp3`` beyond the bound, the balance at the clock
tree stage on both corners (it would route the top again), the partition's
ECO with the constraints read after the parasitics, and any change to the
scan enable slew, the supply grid or the deck's markers.

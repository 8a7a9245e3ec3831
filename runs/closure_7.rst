..
   ===========================================================================
   closure_7.rst : the arbiter's order from registers, and the top's ECO
   on the L2 inputs, the partitions' balance and the scan enable tree
   ===========================================================================

#####################################################################
The arbiter's order and the top's closing ECO
#####################################################################

The runs below start from layout-6 (commit f1ec408; partition b579f973, top
6f53229c by DEF checksum), whose top missed setup by 3.8 ps at SS and the
clock pin slew at TT by 4.2 ps. The bank arbiter then changed (commit
c79c2a9), the partition's park buffers moved (6da6ac3), and the top's clock
tree got a cluster span and a slew aim (6da6ac3, 0a81e17), so both levels
were laid out again from synthesis, at the pinned thread counts of the
records. Figures of the ECO stage are its own timer's on the extracted
layout; sign-off figures are the sign-off command's.

.. table:: Runs

   ============== ================================================ ================ ================
   Run            What ran                                         Route stage      Result
   ============== ================================================ ================ ================
   arb-7          the new arbiter against the old, 400,000 random  n/a              same grant in
                  cycles in the simulator, every pointer and                        every cycle
                  valid pattern reached
   bench-7        top bench on c79c2a9 (``--only                   n/a              16 of 16 items;
                  lock,design,bench``), and the refused run on a                    refused fails
                  copy of the arbiter without the claim                             without the claim
   layout-7a      ``make`` at 0a81e17, both levels                 0 at both        partition
                                                                   levels           20c1aaa6; top
                                                                                    ECO -67.1 ps
   slack-top-7a   sign-off slack and electrical of layout-7a's top n/a              -54.0 ps on 233
                                                                                    L2 inputs; 56
                                                                                    pins over 0.32 ns
   eco-7b         layout-7a's top ECO with hold buffers trimmed    0                ECO -3.8 ps
                  off failing input paths
   slack-top-7b   sign-off slack and electrical of eco-7b          n/a              -1.5 ps on one
                                                                                    scan input; clock
                                                                                    slew 56.3 ps at TT
   route-7x       layout-7a's top with the tree's leaf buffers     0                ECO -32.0 ps; not
                  joining the L2 port fence                                         kept
   eco-7c         eco-7b, balance stopped 2 ps late at FF, scan    0                ECO -0.68 ps
                  enable and test mode trees repaired last
   slack-top-7c   sign-off slack and electrical of eco-7c          n/a              +0.9 ps; 20 pins
                                                                                    over 0.32 ns
   eco-7d         eco-7c and the long nets over 240 ps repaired    0                ECO -307 ps; not
                  to half the slew limit                                            kept
   eco-7e         eco-7c and the long nets repaired to the limit   0                ECO -199 ps; not
                                                                                    kept
   eco-7f         eco-7c again from committed scripts (e7b9c4e)    0                top 47f812df,
                                                                                    as eco-7c
   eco-7g         eco-7f and a repeater halfway on each long net   0                top 92da1f1a;
                  over 280 ps (a46bd11)                                             ECO -0.73 ps
   slack-top-7g   sign-off slack and electrical of eco-7g          n/a              +1.1 ps; no pin
                                                                                    over 0.32 ns
   signoff-top-7f whole sign-off of eco-7f's top                   n/a              stopped for
                                                                                    eco-7g
   signoff-tp-7   whole sign-off of layout-7a's partition          n/a              every check of
                                                                                    the design passes;
                                                                                    FAIL on stale rows
   ============== ================================================ ================ ================

1 The claim off the tag address path
====================================

The claim had put its candidate select in front of the round-robin search,
so a relayed request line passed the OR of the claim holder's request, a
multiplexer and the search before it selected the tag ways' address. The
arbiter now decodes the order between every two partitions from its pointer
and the claim, which are registered in the bank, and a request line meets
only the comparison with the other requests. The tag ways read on any
request (a flush request's read data is left out by the compare), and the
address select takes the pick ahead of the fill's hold. The grant equals the
old one in every cycle of arb-7, and the top bench passes with the refused
run, which fails on a copy without the claim (bench-7):

.. code-block:: text

   ERROR cycle 22086: tp1: 2 misses on bank 6 presented in cycle 2348 have no
   fetch after 19737 cycles, while three partitions stream misses into the bank

On the top of eco-7c the paths from the relays to the tag ways keep
11.1 ps at SS, and those from the tag compare to the line array's address
10.6 ps (slack-top-7c, read from the sign-off's timing tables); the worst
endpoint of the top is ``u_tp3``'s scan input (section 5).

2 The park buffers
==================

On layout-6 the park buffers of lanes 0 and 1 had more of their nets' cells
behind their pin edge than in front (145 against 220, 124 against 133).
Lane 0's buffer now backs onto the partition's west edge and lane 1's stands
at its copy's east end facing west. On layout-7a every memory faces its
logic: lane 0's buffer 365 in front and none behind, lane 1's 407 and none.

3 The L2 inputs
===============

The top of layout-7a missed setup by 54.0 ps on 233 L2 fill inputs
(slack-top-7a). The paths carried ten hold buffers each, put in by the tree
stage's hold repair at FF, and the sign-off read 42.4 ps of hold in hand at
FF on the worst of them:

.. code-block:: text

   fail setup/func/SS: -0.054031 ns (at least 0), l2_fill_data[87] to
     u_l2.fill_data_port[87]$_DFF_P_/D; 233 of 23961 endpoints miss

The input delay counts from the mean arrival at the top's registers, so the
5% derates fall on the whole tree at both ends of these paths, about 66 ps
at SS and 42 ps at FF. A buffer costs 21 ps at SS and gives 9.6 ps at FF.
The ECO stage now bypasses hold buffers from the register end of each input
path that misses setup, while the flow's timer keeps 12 ps of hold at FF;
on the L2 inputs that timer reads hold 7 ps better and setup 14 ps worse
than the sign-off. In eco-7b it bypassed 373 buffers on 277 paths, and
one endpoint was left, by 1.5 ps (slack-top-7b).

4 The clock slew at the L2 port fence
=====================================

The fence's leaf buffers stand outside it, at its east end, up to 60 um from
their far registers, which gave 64.2 ps of clock slew at TT on layout-6,
with 24 or 25 registers on a leaf. With clusters of at most 30 um and the
tree aiming at 80 ps at SS, layout-7a's leaves in the fence hold at most 22
registers, their drivers still outside it, and the worst pin reads 56.3 ps
at TT (slack-top-7b, read from the sign-off's timing tables, which gave
64.225 ps for layout-6 as its clocks check did; the clocks check of
signoff-top-7 gave 56.3 ps too). Letting the leaf buffers join the fence
(route-7x) placed the top differently again, and its ECO ended 32 ps short
on the relays' paths to the tag ways, so that change was not kept.

5 The partitions' balance and the scan inputs
=============================================

The endpoint left in slack-top-7b was ``u_tp3``'s scan input behind the
top's port buffer:

.. code-block:: text

   fail setup/func/SS: -0.001504 ns (at least 0), scan_in[28] to u_tp3/scan_in[4]

The balance on the routed layout had taken ``u_tp3`` from 4.4 to 0.1 ps late
at FF by swapping its branch to SLVT, and that put it 16.2 ps early at SS,
while its lookup inputs kept 5.5 ps of hold at FF. Stopping the balance at
2 ps late at FF leaves out the last swap, and setup is met on every
endpoint in slack-top-7c, that one by 0.9 ps.

6 The scan enable tree and the long nets
========================================

In slack-top-7a, 56 pins were over the slew limit of 0.32 ns at SS, most of
them on the scan enable tree, where a BUFx2 drove 64 fF over 90 um and the
sign-off read 0.53 ns at its far load against 0.32 ns in the flow's timer.
The ECO stage now repairs the trees of ``scan_en`` and ``test_mode`` last, on
their extracted wires and to half the limit, with every other net held and
the other cells locked. No scan enable pin is over in slack-top-7c; 20 pins
are, on long spine nets that a BUFx12f or BUFx16f drives over up to 120 um
(0.4387 ns at ``rebuffer12070/A``). The router's limit repair sizes routed
nets' drivers and does not buffer them, and a held repair that buffered
them strung up to ten BUFx2 on a net and lost 307 ps at half the limit
(eco-7d) and 199 ps at the limit (eco-7e):

.. code-block:: text

   load_slew155618/Y (BUFx2_ASAP7_75t_L) ... load_slew155626/Y (BUFx3_ASAP7_75t_L)
   -307.1   slack (VIOLATED)

The ECO stage's last step now puts one BUFx12f halfway between the driver
and the loads beyond half the way on each routed net of 40 um or more
whose loads the flow's timer reads over 280 ps, places it with every other
cell locked and routes both halves. On eco-7f it put 21 repeaters, routed
with no violation, and the ECO's setup slack moved from -0.68 to -0.73 ps.
The sign-off then read no pin over the limit at any corner in either mode
(worst 0.2748 ns), setup met by 1.1 ps and hold by 1.8 ps (slack-top-7g).

.. table:: Top before and after

   ================ ================ ================ ================ ================
   Run              Setup at SS (ps) Endpoints missed Pins over slew   TT clock slew
   ================ ================ ================ ================ ================
   slack-top-6      -3.8             4                68               64.2 ps
   slack-top-7a     -54.0            233              56               not read
   slack-top-7b     -1.5             1                56               56.3 ps
   slack-top-7c     +0.9             0                20               as 7b
   slack-top-7g     +1.1             0                0                56.3 ps
   ================ ================ ================ ================ ================

7 Sign-off runs
===============

The partition's first whole run on layout-7a (signoff-tp-7, on a machine
with the top's layouts beside it) passed every check of the design: slack
(+10.0 ps setup, +6.6 ps hold), ir (0.495% and 0.451%), drc, lvs, coverage
(100%, 100%) and mutants (27 of 30, 20 of 20), and its constraint audits
ended within the patience of 5 after 66 minutes in all. It failed on the
four pending rows of the time-outs, which nothing failed under any more,
and on its record, whose figures were layout-6's. With those rows gone,
its second run (signoff-tp-7b, with ``--record``) gave SIGNOFF PASS with
28 checks in 64 minutes.

The top's whole run on eco-7f (signoff-top-7f) was stopped once
slack-top-7g had shown the repeaters' gain, and the whole run was made on
eco-7g instead (signoff-top-7, with ``--record``), read from the folder
of that ECO run while ``make`` built eco-7g again in ``build/`` (the same
DEF, 92da1f1a) and the checks of checks-7g ran on it:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 628 s
   OPEN  ir           0 of 2 items passed, 1319 s
           fail drop/VDD: 2.7246 % (at most 2.5), 19.1 mV at u_tp2 (86.724, 86.367)
           fail drop/VSS: 3.16 % (at most 2.5), 22.1 mV at u_tp0 (86.724, 264.249)
   PASS  clocks       16 of 16 items passed, 1767 s
   PASS  mutants      2 of 2 items passed, 2400 s
   SIGNOFF OPEN mau (not signed off): 26 passed; open: ir, electrical, goals

Slack passes with +1.1 ps of setup at SS (``u_tp3``'s scan input) and
+1.8 ps of hold at FF (``u_tp1``'s lookup input), the clock pin slew at TT
is 56.3 ps, no pin is over the slew or capacitance limits, and levels reads
the partition's SIGNOFF PASS. The mutant run caught 27 of 30 and 19 of 20;
its survivors are the three of signoff-top-6 in all modules (bank 3's
claim held in reset among them) and one in control logic, and the relay's
resend mutant of signoff-top-6 is now caught. Electrical is open only on
the 1,800 TP ports that join the partitions' pins with no buffer, ir on its
tool item (2.72% and 3.16% at the partitions' nodes) and goals on the die
area. The run took 49 minutes.

The flat IR check of eco-7g (flat-ir-7) passed: 2.36% on VDD and 2.23% on
VSS against 3%, the worst at lane 0's park buffers of ``u_tp3`` and
``u_tp0``, which now stand at the partition's west edge, and the top's
cells 1.88% and 1.92% against 2.5%. A clean clone of commit f2373bd ran CI
in 40.2 minutes (ci-14): it built the DEFs 20c1aaa6 and 92da1f1a again,
and every step passed but the floorplan check, open on its listed rows.

8 What was not run
==================

route-7x, eco-7d and eco-7e were not signed off; their figures are the ECO
stage's own. slack-top-7a to slack-top-7c and slack-top-7g ran the slack
and electrical checks alone, and the TT clock slew of slack-top-7b and
slack-top-7g was read from the sign-off's timing tables, not from its
clocks check. No flat timing, figures or IR run was made on layouts other
than eco-7f (checks-7) and eco-7g (checks-7g, flat-ir-7).

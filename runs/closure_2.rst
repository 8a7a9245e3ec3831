..
   ===========================================================================
   closure_2.rst : trials on the top's hold and scan enable slew
   ===========================================================================

###################################################
Trials on the top's hold miss and scan enable slew
###################################################

The trials below start from commit ebccb0d, whose layout is route-4 on the
budget-4 partition (signoff-top-4 and release-top-1). Each trial is the
committed flow with one change, built through make from synthesis in a
folder of its own, with the partition at 8 threads and the top at 7 as
pinned. None of them was taken into the flow; the release run of commit
ebccb0d (release-2) builds route-4's layout again.

.. table:: Trials

   ========== =========================================== ============== ============== ===============
   Run        Change                                      Partition ECO  Top ECO        Top pins past
                                                          setup / hold   setup / hold   slew limit
                                                          (ps)           (ps)           (ECO's count)
   ========== =========================================== ============== ============== ===============
   route-4    none (the committed flow)                   +1.4 / +6.9    +0.36 / -1.98  27
   slew-a     top limit repair keeps 20 % of the slew     as route-4     +6.04 / -2.37  28
              limit in hand
   slew-b     top ECO rounds 6 to 10                      as route-4     +1.22 / -1.98  25
   slew-c     top placement's limit repair with a longest as route-4     not timed      not read
              wire of 100 um                                             (did not
                                                                         route)
   slew-d     the scan enable tree's branches split at    as route-4     -1.86 / +8.85  35
              the blocks' edges after placement
   hold-a     partition hold budget -25 ps on             -4.45 / +6.76  +0.92 / +10.04 19
              ``lkp_valid``, ``lkp_data``, ``fch_ready``
   hold-b     partition hold budget -25 ps on             -2.83 / +7.01  -34.72 /       63
              ``lkp_valid``, ``lkp_data`` only                           -12.41
   ========== =========================================== ============== ============== ===============

The ECO figures are the router's own timer on the written SPEF of each
stage (setup at SS, hold at FF); the sign-off check reads route-4's top
hold as -0.9 ps. Slew-a and slew-b rebuilt route-4's placement and routing to
the same route SPEF (md5 a4465c0f) and differ from it in the ECO stage only.

1 Scan enable slew (slew-a, slew-b)
===================================

The sign-off check's worst slew pin on route-4 is
``gen_bank[4].u_bank.s3_hit_way[0]$_DFF_P_/SE``, 0.387 ns at SS against
0.32 ns (signoff-top-4). The router's timer, on route-4's final database
and SPEF with the shift constraints, reads 355.4 ps at the same pin and
lists 12 pins over the limit. The net is one branch of the scan enable
tree:

.. code-block:: text

   Net net1139
    Wire capacitance: 52.449
    Total capacitance: 70.145-75.461
    Number of loads: 20
   Driver pins
    rebuffer1147/Y output (BUFx12f_ASAP7_75t_L) (244, 157)
   Load pins (first and last)
    gen_bank[1].u_bank.rsp_data[194]$_DFF_P_/SE (255, 158)
    rebuffer1148/A input (BUFx12f_ASAP7_75t_L) (330, 193)

One buffer drives 19 scan enable pins and the next buffer of the tree, from
x 244 to 330 um and y 157 to 227 um. The loads stand on both sides of the
line memories of banks 3 and 4, which fill x 259.740 to 326.740 um and
y 138.240 to 222.240 um side by side, so the wire runs round or over them
where no buffer can stand. The ECO's log names the pin as the worst of
those that its limit repair leaves: 27 pins past their limit, 28 when the
repair began, the worst by 17 %.

- slew-a asked the limit repair for 20 % of each slew limit in hand. It
  changed nothing at the cause: 28 pins stayed past their limit, and the
  router's timer reads 355.8 ps at the same pin. Setup and hold of the ECO
  moved with the other repairs (+6.04 and -2.37 ps).
- slew-b gave the ECO 10 rounds in place of 6, since the ECO of route-4 had
  ended "short of the target (hold, limits)". The rounds lowered the count of
  pins at or over a limit from 1,977 to 1,015, but 25 pins stayed past it
  and the worst pin still reads 355.8 ps.

- slew-c went to the placement, where the scan enable tree is built: the
  limit repair that gives the case-analysis ports their trees was given a
  longest wire of 100 um. It found 7,826 long wires at the top, not the
  37 of route-4, and put 10,545 buffers in 6,895 nets (60 in 22 in
  route-4). The route stage's global route then left an overflow of 6,269
  against 197, detailed routing stopped at 10,504 violations after three
  calls, and the ECO stage's extraction refused the layout (2,388 faults).
  A limit on wire length for every net is too broad a cure.

- slew-d made that fix for the scan enable nets alone. After the
  placement's limit repair, a script walked the scan enable tree from its
  port, and where a branch had loads on both sides of a memory or a
  partition, the loads beyond the block's middle, seen from the branch's
  driver, got a buffer of their own at the far load nearest their centre.
  It split 23 branches, ``net1139`` among them (6 of its 20 loads). The
  top routed with no marker in the first call, the branch at bank 4 met
  its limit, and the ECO ended at setup -1.86 ps and hold +8.85 ps. But
  35 pins stayed past their limit (34 when the ECO's repair began): the
  router's timer on its final SPEF reads 424.6 ps at ``rebuffer7248/A``, a
  two-pin net of a buffer chain that reads 341 ps in route-4, and 342 ps at
  the scan enable pins of the L2 port's registers in their fence at the die
  edge, which met the limit in route-4.

The split cured the branch it was made for and moved the misses to the
L2 port's fence, whose scan enable branch it did not split (no block lies
between those loads). The flow keeps route-4's tree; the script is not
committed.

2 Hold at the TP lookup inputs (hold-a, hold-b)
===============================================

Route-4's top misses hold by 0.9 ps at FF on ``tp3_lkp_valid[1]``, and
``tp3_lkp_data[186]`` meets it by 0.6 ps (signoff-top-4). The port's wire
is 0.864 um long, from the die's pin to the partition's pin, with no row
between, so only the partition can delay the path. Both trials widen the
partition's hold budget on the lookup inputs from -20 to -25 ps.

- hold-a (``lkp_valid``, ``lkp_data`` and ``fch_ready`` at -25 ps) cured the
  top: hold +10.04 ps and setup +0.92 ps after its ECO. The partition itself
  missed setup by 4.45 ps from ``fch_ready`` to
  ``g_lane[0].u_lane.u_fetch_issuer.fch_data[36]``, so the partition would
  fail its own slack check.
- hold-b left ``fch_ready`` at -20 ps. The partition's tree came out longer:
  the mean arrival that the port budgets count from reads 342.4 ps after the
  clock tree against 307.7 ps in budget-4, and ``fch_ready`` missed setup by
  2.83 ps at the ECO with its capture register 49.6 ps ahead of that mean.
  The top, built on this partition, missed setup by 34.7 ps and hold by
  12.4 ps. Why the tree grew by 35 ps from a hold budget was not read.

With budget-1 (-30 ps, which missed setup by 31.4 ps) these are the three
attempts on this item. The miss stays open at 0.9 ps.

3 Not run
=========

Sign-off runs on any of these trials, detailed reading of hold-b's clock
tree, and slew-c's ECO stage, which stopped at the extraction. Slew-c and
slew-d ran on three cores with the pinned thread counts.

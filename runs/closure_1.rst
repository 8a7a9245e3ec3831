..
   ===========================================================================
   closure_1.rst : port budgets, balance, supply feeds and outline trials
   ===========================================================================

#######################################################
Port budgets, cross-level balance, supply and outline
#######################################################

The runs below start from route-3 and signoff-tp-3. The partition runs are
named budget-1 to budget-4, the top trials trial-h and trial-i, and the
layout that follows from them route-4. Every layout run used 8 threads but
the outline attempts, which used 4.

1 Straight-through TP ports
===========================

The top missed setup by 39.9 ps on the lookup inputs of route-3, and flat
timing by 36.8 ps, on paths that run from the die's pin into a lane head of
a partition:

.. code-block:: text

   681.1  681.1   clock network delay (propagated)     launch, top's mean, late
   300.0  981.1 v input external delay
   ...
   563.2 1229.9   clock network delay (propagated)     capture, u_tp0, early
   -36.8   slack (VIOLATED)                            flat-3, tp0_lkp_valid[2]

Two causes add up. The capture register of ``u_tp0`` was clocked 56 ps
ahead of the top's mean, of which 33 ps was the whole copy: the tree
builder had balanced ``u_tp0``'s clock pin 22 ps earlier than the other
copies' (section 2). And the launch at the top's mean is late-derated over
the whole tree of about 640 ps while the capture is early-derated, with no
credit for the shared part, where the partition alone sees only its own
tree of about 270 ps. The Constraints document, section 4.1, now derives
one set of budgets from these terms.

The partition was laid out four times to reach budgets that it meets:

.. table:: Partition runs on the TP budgets

   ========== ============ ============= =============================== =============== ============
   Run        Input, in    Output, out   Change                          Setup, ECO (ps) Hold (ps)
              max / min    max / min
   ========== ============ ============= =============================== =============== ============
   budget-1   365 / -30    332 / -30     budgets, hold margin 10         -31.4 (routed)  +0.5
   budget-2   365 / -30    332 / -30     stems of the lookup inputs      -9.1            -48.8
                                         kept from repair, margin 6
   budget-3   360 / -20    325 / -20     stems free again                -0.1            +6.1
   budget-4   360 / -20    325 / -20     port buffers held at their pins +1.4            +6.9
   ========== ============ ============= =============================== =============== ============

In budget-1 the hold repair put three buffers (about 100 ps at SS) on the
stem of ``lkp_valid`` and on the lane heads' D nets, which the long branch
to the heads shares with the short one. Keeping the stems from repair in
budget-2 left the lookup data's hold unmended (the repair has no other
place for it), so it was taken back. The budgets of budget-3 are those of
the derivation less 3 to 5 ps. Its sign-off slack check missed by 2.3 ps on
``fch_ready``, whose port buffer the placer had drawn 91 um away from the
pin to the centre of its four lanes, so that the kept port net ran bare
for 28 ps (signoff-tp-4a). In budget-4 every port buffer of the partition
is placed beside its pin and held there before the timing-driven
placement.

2 Balance of the partitions' clock pins
=======================================

The partitions' registers stood 33 ps (``u_tp0``), 6 ps, 8 ps and 2 ps
behind the top's mean arrival in flat-3's session:

.. code-block:: text

   LAT top          n=  9129 mean= 1048.0
   LAT u_tp0        n= 13021 mean= 1015.3
   LAT u_tp1        n= 13021 mean= 1041.8
   LAT u_tp2        n= 13021 mean= 1040.2
   LAT u_tp3        n= 13021 mean= 1049.6

The clock pin of ``u_tp0`` had one level of buffers fewer than the others.
After the tree is built, each copy's pin is now delayed until its registers'
mean arrival, the pin's arrival plus the partition's own mean latency from
its views, lies within 4 ps of the top's (Floorplan document, section 4.6).
On route-4's tree the copies stood 27.0, 21.6, 18.1 and 12.9 ps ahead and
ended 2.6, -0.8, 0.4 and -3.0 ps ahead, with one buffer in front of each pin.

3 Timing reports of the route and ECO stages
============================================

The router's extraction gives the timer nothing until its result is written
and read back, so the route stage's report and the ECO stage's first report
were timed on placement estimates. That is why the partition's tree read
187 ps there against 286 ps in its SPEF. Read back, budget-1's routed
partition showed -31.4 ps where the unread extraction had shown -8 ps.
Both ECO reports are now timed on the written parasitics, and the ECO
repair's rounds are bounded at 6.

4 Supply feed points and IR drop
================================

The top's IR analysis of route-1 and route-3 fed each rail only at its M9
strap ends on the north and south die edges (96 VDD and 98 VSS pin shapes),
because the feed points that the floorplan writes were never given to it.
The drop then rose evenly from about 10 mV at those edges to 61 mV in the
middle of the die. Fed at the bumps (run ir-4, route-3's layout, 8.66% ->
2.53% on VDD), it is local, at the tag memories of each bank row, 15 to
18 mV, which the M7 straps carry to the next M8 strap of their net. The VSS
run stopped on 13 feed points off the die: the top VSS pad row stood at
y = 350 um with pads 16 um wide. Pads now stand only where they lie wholly
on the die, and the feed points are committed as generated
(``signoff/mau_bumps.toml``, checked against the floorplan's by make
bumps-check).

Neither figure holds the partitions' current: the partition's passing run
was not in the folder that the top reads its power from, so each copy
counted 0 W. The four copies draw about 379 mW more than the top's own
199 mW (signoff-tp-3, and the top's power check on route-3's layout).

A grid with M8 and M9 at 5.4 um per net in place of 10.8 um would bring each
M7 strap to an M8 strap of its net every 5.4 um. It made the top's
global-route timing on the bank response paths worse by 110 ps, -299 ps in
route-4a against -188 ps in trial-k, which differs only in that pitch, and
it was not kept.

5 Port buffers at the top
=========================

The electrical check wants a buffer at every port that switches, and the
1,800 TP ports join the partitions' pins with no cell between. Two rows
were put between each partition's outer edge and the die edge, with the
partitions 0.192 um further in, and the TP port buffers were placed
straight between their pins and held there:

.. table:: Top trials with TP port buffers

   ========== ================================ ============= ============ ==============================
   Run        Change                           GR timing     Router       Result
                                               (ps)          markers
   ========== ================================ ============= ============ ==============================
   trial-h    buffers left to the placer       -708 placed   n/a          buffers up to 53 um from pins
   trial-h    buffers held, partitions at      +35.9 placed  575 after 3  355 at the south band beside
              1.056 um                                       calls        the partitions' pins, 220 in
                                                                          the middle pin channel
   trial-i    partitions at 1.248 um           n/a           13,980       west channel 0.4 um narrower;
                                                             and rising   stopped
   route-4a   as trial-h, budget-4 partition   -299 GR       110,326      spine overflow 5,865 after the
                                                                          route stage's repair; stopped
   trial-j    no band, old TP nets, M8/M9 at   -54.7 GR      not run
              5.4 um
   trial-k    band and buffers, M8/M9 at       -187.9 GR     not run
              10.8 um
   ========== ================================ ============= ============ ==============================

The band made the global-route timing of the bank response paths worse by
about 130 ps against the same flow without it, and route-4a did not route.
The TP ports are therefore still joined straight to the partitions' pins in
route-4, and the item stays open.

The other ports' buffers were then kept and held beside their pins, after
route-4b had missed by 136 ps on a scan input: setup repair had taken the
port buffer of ``scan_in[36]`` out, and the port's wire ran bare for 66 fF
to the chain's first flop in the L2 port fence. Keeping the L2 ports' nets
as well left their hold to be mended behind the buffers, in the fill line's
middle stage beside the keep-out, and the route stage's hold repair put
3,079 to 3,987 cells there (route-4c and trial-l, which differ only in the
balance step). Detailed routing then stopped at 7,224 markers in that
region in route-4c, and the extraction of the ECO stage refused its 1,918
shorts. Without the kept port nets (trial-m) the same top routed with no
marker in the first call. In route-4 the L2 ports' nets are free again.

.. table:: Top runs on the budget-4 partition

   ========== ========================================= ============= ====================
   Run        Flow                                      Route-stage   Router markers
                                                        hold cells
   ========== ========================================= ============= ====================
   route-4b   balance, port nets free                   not read      0 after 2 calls;
                                                                      -136 ps at scan_in[36]
   route-4c   balance, every port net kept              3,079         7,224, stopped
   trial-l    no balance, every port net kept           3,987         GR overflow 5,536
   trial-m    no balance, port nets free (route-3's     2,059         0 after 1 call
              placement script)
   trial-n    balance, scan ports' nets kept and their  3,852         0 after 1 call
              buffers held, 7 threads
   trial-o    balance, the other ports' nets kept and   4,084         0 after 1 call
              their buffers held, 7 threads
   route-4    trial-n through make, top pinned at 7     3,852         0 after 1 call,
              threads                                                 0 after the ECO
   ========== ========================================= ============= ====================

Holding every port's buffer at once (route-4c) did not route, while either
half did (trial-n and trial-o), so the cause was not found in the buffers
themselves. Trial-n met setup at the top (+0.4 ps after its ECO), trial-o
missed by 59 ps, and route-4 is trial-n made again through make with the
top's thread count pinned at 7: its balance step, its ECO rounds and its
figures came out the same to the tenth of a ps.

6 Design rule deck at the top (drc-4)
=====================================

The deck ran on route-3's GDS, on 382 of the die's 1,908 windows (1,627 s):

.. code-block:: text

   rule/M4.S.2 990 of 'Min. horizontal spacing between M4 : 40nm' at (259.79, 221.96)
   rule/M4.W.5 64 of 'Min. horizontal width of M4 : 44nm' at (259.78, 126.64)

Every marker lies at x = 259.7 to 259.8 um or 326.6 to 326.7 um, the pin
edges of the middle and east bank columns' memories. There the router's
pin access ends in short M4 stubs (33 nm wide patches among them) 24 nm
from the next wire end. The memories' pins are drawn from their LEF, where
the router takes their spacing rules, and the deck's M4 rules on end-to-end
spacing are stricter than those. No fix was tried.

7 Outline at 64% (outline-a1 to outline-a3)
===========================================

Three outlines at 170,256 um2 or less were taken through placement and the
placement stage's global route, each with the partition unchanged:

.. table:: Outline attempts

   ======== ===================== ============= ========= ============== ===============
   Run      Die (um)              Change        Placed    GR overflow    Where
                                                util.     (tracks)
   ======== ===================== ============= ========= ============== ===============
   as built 526.392 x 351.000     n/a           53.8%     0              n/a
   a1       490.968 x 346.680     channel 5.8   69.0%     7,555          west channel,
                                  um, L2 pins                            its whole length
                                  on M2, M4, M6
   a2       484.920 x 351.000     narrower      69.2%     608            ``u_tp0``'s east
                                  spine only                             edge by the keep-out
   a3       487.944 x 348.840     partitions    67.6%     390            the mouth's south
                                  flush with                             side, over u_tp2
                                  the die edge
   ======== ===================== ============= ========= ============== ===============

A 3:2 die of 170,256 um2 is 336.90 um tall, while two partitions of
169.56 um with a channel need at least 339.12 um plus the channel. Every
attempt therefore gives up the 3:2 aspect, and at that area the corridor
and gap beside the keep-out come to 6 to 8 um, too little for the L2
link, the ring hops of ``u_tp0`` and the response pins at the channel's
mouth. None changes what stands where. The spine's rows are 30.7% full as
built: the 83% and 89% of earlier records were the placer's whole-core
utilization, partitions and memories included. Of the 4,700 um2 that the
top's cells gain from synthesis to placement, 3,131 um2 are the buffers
that timing-driven placement keeps (26,700 cells), 695 um2 the scan flops,
255 um2 limit repair and 238 um2 taps; hold repair adds 468 um2 and the
tree 127 um2 later.

8 Results of route-4
====================

The partition of budget-4 and the top of route-4 give the figures below.
The route and ECO figures are the flow's own, on parasitics written and
read back. Flat timing loads both levels' netlists and SPEF (run flat-4),
and the figures script judges it with the port register skew (figures-4).

.. table:: route-3 against route-4

   ============================== ======================= =======================
   Figure                         route-3 (route-2 part.) route-4 (budget-4 part.)
   ============================== ======================= =======================
   Partition setup, hold (ECO)    +2.3, +10.1 ps          +1.4, +6.9 ps
   Partition setup, hold          not run                 +4.6, +6.2 ps
   (sign-off slack check)                                 (signoff-tp-4b)
   Top setup, hold (ECO)          -39.9, +1.4 ps          +0.4, -2.0 ps
   Top router markers             0                       0
   Flat setup at SS               -36.8 ps                -2.3 ps
   Flat hold at FF                -12.6 ps                +4.1 ps
   Core clock port skew           8 to 51 ps              14 to 20 ps
   Ring clock port skew           3 to 7 ps               2 to 11 ps
   Bank hit latency (netlists)    6 cycles                6 cycles
   Bank requests, lowest lookups  not run                 4.000, 4.000
   per clock (netlists)
   ============================== ======================= =======================

The top's two hold misses are lookup inputs of ``u_tp3`` (``lkp_valid[1]``
-1.98 ps, ``lkp_data[186]`` -0.50 ps), on the straight wires that have no
cell to delay (Constraints document, section 4.1). The flat setup miss is
the L2 output ``l2_req_addr[17]``, whose path carries two hold buffers for
the port's minimum delay. Figures-4 also finds one of the partition's eight
memories (``g_lane[0].u_park.u_buffer.u_regfile``) with more of its logic
behind it than in front (232 against 158 cells), since the port buffers
now stand at the pins.

The partition's whole sign-off run on budget-4 (signoff-tp-4, recorded in
runs/signoff.csv) ended SIGNOFF PASS with 28 checks, setup +4.6 ps and hold
+6.2 ps, 95.0 mW. A clean clone's CI at commit 07ecfa1 rebuilt both levels
to the same figures (flat -2.3 ps and +4.1 ps, top ECO +0.36 ps and
-1.98 ps) in 47.6 minutes. Its one failing step was the west channel's
trial route at the floorplan, with one marker in the gcell row that
straddles ``u_tp2``'s north edge, now listed.

The top's whole run on route-4 (signoff-top-4, recorded in
runs/signoff.csv, 87 minutes at 4 threads) passed 23 checks, levels,
clocks, crossings, lvs, gatesim, equiv, power and mutants among them. It is
open on five:

.. code-block:: text

   fail drop/VDD: 3.981 % (at most 2.5), 27.9 mV at u_tp2 (86.724, 86.367)
   fail drop/VSS: 4.6213 % (at most 2.5), 32.3 mV at u_tp2 (86.724, 86.751)
   fail rule/M4.S.2: 1020 of 'Min. horizontal spacing between M4 : 40nm' at (259.79, 221.96)
   fail hold/func/FF: -0.000915 ns (at least 0), tp3_lkp_valid[1] to u_tp3/lkp_valid[1]
   fail slew/func/SS: 23 pins over; worst gen_bank[4].u_bank.s3_hit_way[0]$_DFF_P_/SE 0.3874 ns
   fail port_buffers: 1800 ports meet logic with no buffer or pad between
   fail die_area_um2: 1.8476e+05 (at most 1.7026e+05)

With the partitions' 95 mW each now counted, the worst drop lies at the
supply pins of ``u_tp2`` rather than at the tag ways. The scan enable tree's
slew misses were not reached by the ECO's limit repair on ports under case
analysis. The whole die draws 579.2 mW on the top's workload.

9 Not run
=========

Detailed routing of the outline attempts, and ``make signoff`` from a clean
checkout. The two whole runs were made with the sign-off command directly on
the layouts of budget-4 and route-4.


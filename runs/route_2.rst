..
   ===========================================================================
   route_2.rst : reset crossing, ECO stage and second routing
   ===========================================================================

############################################
Reset crossing, ECO stage and second routing
############################################

1 Reset pipeline (crossings)
============================

The top's crossing check of signoff-top-1 refused both reset pipelines. The
test bypass (``test_mode ? rst_pin_n : second_stage``) is mapped to an
``OA222`` with a consensus term, so the reset pin reaches the pipeline's
root flop through a path that case analysis cannot cut, and that root fed 18
branch flops:

.. code-block:: text

   fail reset/core_rst_n: core_rst_n to u_core_reset.root_n: stage 1 of 2
   (u_core_reset.root_n) must feed one flip-flop of its own clock and nothing
   else, and feeds u_core_reset.branch_n[0], u_core_reset.branch_n[10], ...

Each leaf of ``top_reset`` now has its own root flop, so every root feeds
one flop. The latency is unchanged (5 cycles, 3 with ``test_mode``). The
partitions' core reset from the pipeline is listed as a scheme of its own,
since the partition's crossing check proves the synchronizer behind the
pin, and the shift-mode entry, which matched nothing, is gone. On route-2
the check passes every item but the row that listed it.

2 Partition constraints and port buffer (signoff-tp-2)
======================================================

The partition's shift hold misses of signoff-tp-1 (-111 ps into the ring
node's synchronizers) came from paths between the clocks, which the shift
constraints no longer exempted. The port ``rsp_valid`` had lost its buffer
to the setup repair of placement, which removed 1,593 buffers. The port nets
that ``buffer_ports`` buffers are now kept from later repairs, and the shift
constraints bound the paths between the clocks and leave out their hold.

A whole run on that partition (signoff-tp-2, 52 minutes) then passed 25
checks. Slack and electrical failed only on their two stale rows, which were
removed. The sdc check failed on the new bound:

.. code-block:: text

   fail limits/shift: set_max_delay: 10 (at most 0.6667)

A bound of one shift period exceeds the specification's longest maximum
delay. The bound is now one core period, as in func, and the core reset
keeps its functional budget of 200 ps in shift, which that bound needs
(Constraints document, section 5).

3 Trials on the top's hold and routing
======================================

The top's hold misses of route-1 lay at the L2 fill port registers and on
the TP inputs that run straight from the die's pins into the partitions.
Both paths span the whole tree (about 500 ps at SS), whose 5% derates cost
about 50 ps with no credit for the shared part. The L2 port's fence (36 um)
was full, so hold repair found no room there. Each trial below was built in
a scratch folder of its own from the same netlists. The GR figures come
from a timing session on the trial's clock-tree database with global routes.

.. table:: Trials on the top (setup at SS, hold at FF, in ps)

   ========= ====================================== ============ ============ ================
   Trial     Change                                 Setup        Hold         Router
                                                                              violations
   ========= ====================================== ============ ============ ================
   trial-a   reset fix, scan enable tree, up to     -39.8        -44.7        141, 64, 64
             three detailed route calls                                       (tag ways)
   trial-b   fences released after the tree         -61.2        -9.7         64
   trial-c   hold cells (HB) offered to every       -113.7       not reached  not reached
             repair                                 (placed)
   trial-d   fences released, ECO stage, tag ways   not reached  not reached  342,189 to
             apart                                                            56,005, stopped
   trial-e   fence kept at 36 um, ECO stage, tag    -0.9 (ECO)   -80.5 (ECO)  0
             ways apart
   trial-f   fence of 60 um whose hold buffers      +0.4 (ECO)   -12.9 (ECO)  0
             join it, partition holds its straight
             TP inputs 30 ps
   trial-g   as trial-f, with 60 ps on              -10.1        -37.1        0
             ``lkp_valid`` and ``fch_ready``        (partition)  (partition)
   ========= ====================================== ============ ============ ================

Trial-a's global routes put the L2 fill port registers 65 ps short of hold
(198 endpoints) and the TP lookup inputs 15 ps short at FF. Its route-stage
repair then put eight buffers before one port register, which missed setup
by 39.8 ps once extracted: the clock's arrivals on the global routes differ
from the routed tree's. Released fences (trial-b) gave hold room but spread
the buffers over the west channel, and with the ECO stage (trial-d) the
global route overflowed by 6,428 tracks there. The HB cells (trial-c) were
taken by setup and limit repair as buffers (11,178 at placement) and are
left barred. Trial-f was kept.

4 Second routing (route-2)
==========================

Route-2 is trial-f in the project's build folder, with
``make THREADS=8 mau_tp-gds mau_tp-views mau-gds mau-views handoff``
(partition 8 minutes, top 10 minutes, hand-off views 1 minute). The route
stage's figures come from the ECO stage's extraction before its repair.

.. table:: Results of route-2 (setup at SS, hold at FF, in ps)

   ========== ============ ============ ============ ============ ========== ===========
   Level      Setup,       Hold,        Setup,       Hold,        Router     Pins over
              routed       routed       after ECO    after ECO    violations limits (ECO)
   ========== ============ ============ ============ ============ ========== ===========
   ``mau_tp`` +25.3        -57.4        +2.3         +10.1        0          0
   ``mau``    -33.1        -65.2        -13.4        -13.5        0          1,058
   ========== ============ ============ ============ ============ ========== ===========

The tag ways standing 0.54 um apart cleared the 64 violations between their
obstructions, and the router's first call ends clean at both levels. The
top's last misses are on the TP inputs that run straight into the
partitions: setup on ``tp*_lkp_data`` and hold on ``fch_ready`` and
``lkp_valid``, whose loads spread over the partition. These paths hold no
top cell, so they are set by the partition's budgets, which trade the two.

5 Flat timing and routed figures (flat-2, figures-2)
====================================================

``make flat-timing`` and ``make figures`` on route-2 gave -139.5 ps of
setup at SS, from ``u_tp3``'s miss valid register to the top's request
relay, and -5.8 ps of hold at FF. The core clock reaches the partitions'
registers 85 to 95 ps after the top's registers at the other end of their
paths (98 to 110 ps for the worst pair at SS, against 30 ps). The routed
partition clocks its registers 255 to 293 ps after its clock pin at SS,
while its slow timing view gives a clock tree path of 190 to 235 ps, and
the top's tree builder balanced to the view. Every floorplan figure and the
SLVT share (18.6% partition, 15.4% top) meet their limits.

6 Timing views on the written parasitics (route-3)
==================================================

The gap had its cause in the views session. Timed on the router's own
extraction inside that session, the routed partition's core registers saw
the clock 171 to 199 ps (mean 187 ps) after the clock pin at SS, and the
view's clock tree path was 190 to 236 ps. Timed on the partition's written
SPEF, and on the sign-off command's own SS parasitics, the same layout
gives 280 to 295 ps (mean 286 ps). The views are now timed on the written
SPEF, which gives a clock tree path of 281 to 328 ps, and the top was
rebuilt from synthesis on them (``make THREADS=8 mau_tp-views mau-gds
mau-views handoff``, 14 minutes).

.. table:: Top and flat timing before and after the views' fix (ps)

   ======================= ============ ============ ============ ============
   Figure                  route-2      route-3      flat-2       flat-3
   ======================= ============ ============ ============ ============
   Setup, SS               -13.4        -39.9        -139.5       -36.8
   Hold, FF                -13.5        +1.4         -5.8         -12.6
   Router violations       0            0            n/a          n/a
   Core clock skew across  n/a          n/a          98 to 110    8 to 51
   levels, worst pair
   ======================= ============ ============ ============ ============

The top now meets hold, and the core clock skew across the levels misses
30 ps only at ``u_tp0`` (50.8 ps at SS, 36.4 ps at FF) and ``u_tp1``
(32.4 ps at SS) (run figures-3). The worst setup paths, at the top and
flat, are the TP lookup inputs that run from the die's pins straight into
the partitions: the top's 300 ps and the partition's 340 ps budgets leave
nothing for the derates on a tree of about 600 ps, which count at both
ends with no credit for the shared part. These budgets are the next work.
The route stage's and the ECO stage's own timing reports are still made on
the router's extraction inside the session, so their absolute clock
latencies read low.

7 Latency on the netlists (latency-net-1 to latency-net-3)
==========================================================

``make latency-netlist`` measured 6 cycles for every partition and bank, on
the netlists of a first build of this session (latency-net-1), on route-2
(latency-net-2) and on route-3 (latency-net-3), against 8.

8 Whole run of the partition (signoff-tp-3)
===========================================

The partition of route-2 (unchanged in route-3) was run whole with
``--record`` (63 minutes, beside CI): ``SIGNOFF PASS mau_tp: 28 passed``,
with frozen, antenna (no rules in the kit), rebuilt, levels, faults and
record not applicable. Setup, hold, electrical limits, sdc, exceptions,
crossings, drc, lvs, ir, gatesim, equiv, coverage and mutants all passed.
The top's own checks on route-3 (crossings, power, clocks, electrical and
ir, run top-checks-3) passed crossings, power and clocks. Electrical failed on
8 pins at 0.345 ns of slew against 0.32 and on the 1,800 straight TP
ports, and ir on 8.66% at the middle row's tag memories, where the rails
of the cells around them stand 55 mV down as well.

9 Not run or not finished
=========================

No whole run of the top was made on route-3, so its design rule deck, lvs,
gatesim and equivalence were not run there. The routed netlists' equivalence is still proved on
the synthesized netlists only.

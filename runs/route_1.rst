..
   ===========================================================================
   route_1.rst : first clock trees, routing, GDS and whole sign-off runs
   ===========================================================================

##########################################
First routing and whole sign-off runs
##########################################

1 Partition on the first outline (route-tp-0)
=============================================

The partition went through clock trees, routing and the GDS merge on its
first outline (178.200 x 163.080 um), with ``make THREADS=8 mau_tp-gds
mau_tp-views``. The first tree missed setup by 31 ps at every lane's clock
gate. The gate is clocked about 150 ps before the registers behind it, and
the lookup port's push term reached its enable through a 340 ps input
budget:

.. code-block:: text

   Startpoint: lkp_valid[3] (input port clocked by core_clk)
   Endpoint: g_lane[3].u_lane.u_clock_gate.u_icg (rising clock gating-check end-point)
   -31.2   slack (VIOLATED)

Copies of the gates (8 in all) moved them only 25 ps deeper, so the input
and skid registers went onto the free clock in the RTL and the gate now
opens a cycle after a push (Partition document, section 8). The tree then
met setup by 0.3 ps and hold by 9.9 ps, and the routed partition by 0.8 and
10.0 ps on the route stage's own extraction, with 0 router violations.

The whole ``signoff run`` on that layout (69 minutes) passed 24 checks,
among them drc, lvs, ir, power, equiv, routing, electrical, coverage and
mutants. It failed five:

.. table:: Failures of the partition's whole run on the first outline

   ============= ============================================ ===========================================
   Check         Figure                                       Diagnosis and fix
   ============= ============================================ ===========================================
   slack         setup in shift -2.76 ns at SS, one endpoint  the shift constraints bounded the clock
                 (``core_rst_n`` to the ring synchronizer)    crossings at the functional period; they
                                                              are removed from the shift mode
   exceptions    4 of 16 match no path in any mode            the same shift crossing exceptions
   crossings     3,435 items from ``core_rst_n``              the core reset was listed as an
                                                              asynchronous source; it is now one only into
                                                              the ring synchronizer
   gatesim       0 of 22 from random starts                   the testbench judged the ring output at the
                                                              first ring edge, before the synchronous
                                                              reset had acted; fixed in the testbench
                                                              (22 of 22 on a later gate-level run)
   record        no row in ``runs/signoff.csv``               the next whole run is made with ``--record``
   ============= ============================================ ===========================================

The static drop was within the partition's 0.5% share, and the drc deck
passed on the merged GDS, in which the memories are drawn from their LEF.
This run has not been repeated on the second outline.

2 Top on the first outline (route-top-0)
========================================

The top on the first outline (506.952 x 338.040 um) reached detailed routing
only after the repair of limits on the global routes was left out: that
repair buffered 14,333 nets that run over the partitions, added 25,343
buffers and left the spine's rows 5,755 sites short. Detailed routing then
went from 75,624 to 102,555 violations in its first two iterations and was
stopped. A one-iteration probe placed nearly all of them in the 21.6 um pin
channel between the west and middle bank columns, net against net on every
layer. The global route had reported only 139 congested gcells, and the
placement had filled the spine's rows to 89%: the top's cells grow from
5,015 um2 at synthesis to 9,344 um2 placed.

3 Second outline (route-1)
==========================

The partition became 171.720 x 169.560 um at the same core area and the die
526.392 x 351.000 um, still 3:2 with 10.152 um channels, so the spine grew
from 148.8 to 181.2 um (Floorplan document, section 2.3). Both levels were
then built with ``make THREADS=8 mau_tp-gds mau_tp-views mau-gds`` (8 minutes).

.. table:: Results of route-1, the route stage's own extraction

   ========== ============ ============ ========== ========== ============ ==========
   Level      Setup WNS    Setup, GR    Setup      Hold WNS   Router       Rows full
              placed (ps)  (ps)         routed     routed     violations   (placed)
   ========== ============ ============ ========== ========== ============ ==========
   ``mau_tp`` +31.5        +10.3        +5.2       +10.1      0            70.2%
   ``mau``    +30.9        +16.5        -2.7       -38.6      64           82.8%
   ========== ============ ============ ========== ========== ============ ==========

The top's 64 router violations are metal spacing on M1 to M4 at the pins of
the 32 tag memories (``fakeram7_64x28``), where the pins are hemmed in by the
memories' obstructions and the supply wires. The sign-off command's own
routing check passed on the same layout. The top's hold misses are at the
L2 fill port registers and the return relays' scan inputs, where hold
repair found no room left in the rows.

4 Whole run of the top (signoff-top-1)
======================================

The whole ``signoff run`` of the top on route-1 (``--record``, 81 minutes)
passed 21 checks, among them lvs, equiv, routing, macros, grid, power,
parasitics, coverage and setup in every mode and corner (+2.9 ps). It
failed the checks below, whose first diagnoses follow. Its mutant check
failed only on the pending row of the top's mutants, which the new tests
had made stale; the row is gone.

.. table:: Failures of the top's whole run (signoff-top-1)

   ============= ============================================ ===========================================
   Check         Figure                                       First diagnosis
   ============= ============================================ ===========================================
   slack         hold -47.5 ps at SS, -40.7 ps at FF, 296     L2 fill port registers from their pins and
                 to 986 endpoints                             the return relays' scan inputs; hold repair
                                                              found no room left in the spine's rows
   electrical    62 scan enable pins at 0.43 ns of slew       ``scan_en`` reaches the L2 port fence with
                 (limit 0.32); 1,800 TP ports with no buffer  no tree of its own; the TP ports are
                                                              straight wires to the partitions by choice
   ir            8.69% on VDD, 8.40% on VSS (limit 2.5%)      worst at bank 3's tag memories, whose M4
                                                              bars join the grid only through M5 straps
   drc           1,020 M4.S.2 and 60 M4.W.5 in the sampled    M4 at the middle bank column's pins, near
                 windows                                      x 259.8 um
   crossings     reset pipeline and 4 unlisted crossings      the first stage of each reset pipeline feeds
                                                              18 branch flops; the partitions' core reset
                                                              from it is not listed
   gatesim       every run from random starts                 RTL assertions fire before the reset
                                                              synchronizers have reset the logic, and the
                                                              fetch sink judges cycles 2 to 6; fixed in
                                                              the testbench (22 of 22 items on a later
                                                              gate-level run)
   levels        the partition's GDS has no passing run       follows from the partition's open items
   ============= ============================================ ===========================================

5 Flat timing (flat-1)
======================

``make flat-timing`` linked both levels' route-1 netlists, each partition
copy with the partition's own SPEF, under the top's functional constraints
and the partition's clock-crossing exceptions, one corner a session (34 s).
The first try read the crossings inside the partitions as synchronous paths
and reported -284.8 ps on the ring node's descriptor registers; with the
partition's exceptions taken over, the worst paths are the top's own.

.. table:: Flat timing worst paths (flat-1)

   ====== ========= ===================================================================
   Corner Slack     Path
   ====== ========= ===================================================================
   SS     -53.3 ps  ``l2_fill_data[40]`` to ``u_l2.fill_data_port[40]`` (setup)
   FF     -39.1 ps  ``gen_port[3].u_return.take[6]`` to ``gen_bank[5].u_bank.rsp_data[24]``
                    scan input (hold)
   ====== ========= ===================================================================

6 Whole run of the partition on route-1 (signoff-tp-1)
======================================================

The partition's whole run on the second outline (``--record``, 58 minutes,
made while CI ran beside it) passed 26 checks, gatesim, crossings,
exceptions, drc, lvs, ir, equiv and mutants among them, with setup met by
15.7 ps. It failed two:

.. table:: Failures of the partition's whole run (signoff-tp-1)

   ============= ============================================ ===========================================
   Check         Figure                                       First diagnosis
   ============= ============================================ ===========================================
   slack         hold in shift -111 ps at SS, -81 ps at FF,   the ring node's paths into its
                 8 to 70 endpoints                            synchronizers' first stages, which the
                                                              shift constraints no longer exempt between
                                                              the clocks; the exceptions check had found
                                                              those exemptions matching no path
   electrical    ``rsp_valid`` meets logic with no buffer     the port's buffer was sized away or not
                                                              kept by a repair
   ============= ============================================ ===========================================

7 Not run or not finished
=========================

The routed partition netlist's equivalence proof ended inconclusive after 12
minutes, with 1,921 registers that it could not pair with the RTL's, so CI
proves the synthesized netlists. The bank-hit latency has not been measured
on a netlist. The top's routing left 64 router violations, which no ECO has
yet cleared.

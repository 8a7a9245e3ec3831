..
   ===========================================================================
   closure_6.rst : the bank claim's RTL, and the top's route past the
   keep-out's eastern corners
   ===========================================================================

#####################################################################
The bank claim and the top's route past the keep-out
#####################################################################

The runs below start from commit 34d06bc, whose layouts are release-5's
(partition c5600eb4, top 2bcaec36 by DEF checksum). The RTL then changed in
the banks' table and arbiter and in the partition's miss table and flush
sequence (Interface Specification, sections 8.3 to 8.5 and 10), so both
levels were laid out again from synthesis, at the pinned thread counts of
the records (8 for the partition, 7 for the top). Figures of the route
stage are the router's own; ECO figures are the ECO stage's own timer on
the extracted layout; sign-off figures are the sign-off command's.

.. table:: Runs

   ============== ================================================ ================ ================
   Run            What ran                                         Route stage      Result
   ============== ================================================ ================ ================
   base-6         34d06bc laid out again on this machine           not finished     partition DEF
                                                                                    c5600eb4; place
                                                                                    GR slack -17.1
   route-6        RTL 2c2d887, flow of 34d06bc                     23,742 left      top not routed
                                                                   after 3 calls
   route-6a       route-6's tree, setup repair without buffers     112,546 in the   stopped
                                                                   first pass
   route-6a2      route-6's tree, incremental route started        121,208 in the   stopped
                  ahead of the repairs                             first pass
   route-6b       route-6a2 and a quarter of the tracks kept back  2,322 left after stopped at the
                  from global routing                              3 calls          corner
   route-6c       route-6b and no rows at the keep-out's           0                placed GR slack
                  south-east corner                                                 +0.50
   place-6        route-6c and a 50% density cap between the       not reached      stopped:
                  keep-out and bank 3                                               DPL-9532
   route-6d       commit 8b0fd04 with the partition of 3e6ffb3     1,893 left in    stopped
                                                                   call 3
   route-6e       route-6d and no rows at the north-east corner    0                placed GR slack
                  nor along bank 3's pin edge                                       +12.44
   layout-6       ``make`` at commit f1ec408, both levels          0 at both        partition
                                                                   levels           b579f973, top
                                                                                    see below
   eco-6a         layout-6's top ECO with 10 rounds                not routed again no gain
   eco-6b         layout-6's top ECO routing a round for any gain  not routed again no gain
                  (read only)
   vt-6           layout-6's top, cells on paths within 30 ps of   n/a              13 cells, -11.97
                  the flow's timer swapped to SLVT (read only)                      to -11.84 ps
   slack-top-6    sign-off slack check of layout-6's top           n/a              -3.8 ps setup,
                                                                                    +2.1 ps hold
   ============== ================================================ ================ ================

1 The route that did not close
==============================

The first layout of the new RTL (route-6) placed the top differently from
release-5, although its netlist differs only in the banks' claim logic. The
placed design's slack on its global routes fell from -17.1 ps (base-6) to
-136.9 ps, on a few return bits whose bank output register stood far from
the partitions' relays. The route stage's repair then rebuffered 2,019 nets
and added 4,776 hold buffers, and detailed routing left 23,742 violations
after three calls, nearly all between the keep-out's east side and bank 3's
line array.

.. code-block:: text

   [WARNING GRT-9012] 4% of the die asks for more than detailed routing can
   fill, up to 212% near (226.9, 174.4) um.
   detailed route call 3: 23742 violations

Two faults of the route stage were read from its log. It started the
incremental global route after the repairs, so that it routed none of the
nets that they had changed ("Incremental routing of 0 nets"), and its global
routing counted every track as free, where detailed routing then met
112,546 violations in its first pass (route-6a). With the incremental route
started ahead of the repairs (route-6a2) the router saw the changed nets but
the first pass still met 121,208 violations. With a quarter of each signal
layer's tracks kept back from global routing as well (route-6b), detailed
routing came down to 2,322 violations, every one within 25 um of the
keep-out's south-east corner.

2 The keep-out's corners and bank 3's pin edge
==============================================

The wires that pass south of the keep-out turn north along its east side,
where bank 3's line array faces it with its pin edge across a corridor of
30.2 um, and the keep-out's halo takes tracks at its corners. With no rows
in a 20 um square at the south-east corner (route-6c) the top routed with no
violation in one call. A density cap of 50% over the corridor (place-6) was
not usable: the placement check refused the tap and end cells that stand
under such a blockage.

.. code-block:: text

   [WARNING DPL-9532] 613 of them are fixed and lie under a placement
   blockage, first PHY_EDGE_ROW_675_e_1_Left_1809.

The partition's repeat turns changed once more (commit 3e6ffb3), and with
its new views the top placed differently again (route-6d): 897 to 1,893
violations through the three calls, now on bank 3's pin edge (x 255 to
265 um, y 150 to 220 um) and at both eastern corners of the keep-out. The
north-east corner lost its rows as the south-east one had, and so did a
3 um strip along bank 3's pin edge (route-6e): no violation in one call, and
+12.44 ps on the global routes at placement.

.. table:: Top route stage before and after

   ================ ===================== ===================== ================
   Run              Place GR slack (ps)   First pass            Left
   ================ ===================== ===================== ================
   route-6          -136.85               not kept              23,742
   route-6b         -136.85               36,539                2,322
   route-6c         +0.50                 15,210                0
   route-6d         not kept              32,284                1,893
   route-6e         +12.44                13,048                0
   ================ ===================== ===================== ================

3 The top's last setup miss
===========================

The top of layout-6 routed with no violation, and its ECO stage took the
setup slack of its own timer from -75.7 ps to -24.4 ps in four rounds; the
rounds after them were undone, because their cells did not route or lost
more than they won, and neither ten rounds (eco-6a) nor a round routed for
any gain (eco-6b) gained anything. The sign-off's
slack check (slack-top-6) reads -3.8 ps at SS on four endpoints, -6.2 ps
in all.

.. code-block:: text

   fail setup/func/SS: -0.003839 ns (at least 0),
     gen_bank[6].u_bank.s2_line[31]$_DFF_P_/QN to
     gen_bank[6].u_bank.u_line.u_ram/addr_in[1]; 4 of 23971 endpoints miss,
     by 0.006209 ns in all

The worst path is bank 6's tag compare into its line array's address; the
next two run from a request relay's line register to the tag ways of banks
3 and 2 through the arbiter, whose candidate select the claim lengthens by
one multiplexer, and are made of SLVT cells already. A swap of the LVT cells
on every path within 30 ps of the flow's timer (vt-6) found 13 such cells
and moved its worst path by 0.13 ps, so it was not kept. The miss stands
in ``signoff/pending`` with its figure.

4 Sign-off runs of layout-6
===========================

The partition's whole run (signoff-tp-6, with ``--record``) passed 24
checks, slack (+6.1 ps setup, +6.2 ps hold), ir (0.495%), drc, lvs,
gatesim, coverage (100%, 100%) and mutants (27 of 30, 20 of 20) among them.
Its clocks, sdc, constrained and exceptions checks ended in an error: the
constraint audit of the func mode, on one core of a machine loaded with the
trials of section 2, had not finished within the hour that the default
patience allows. The configuration now gives patience 5, and those four
checks ran again on their own (signoff-tp-6b). The top's whole run
(signoff-top-6, with ``--record``) was killed twice by the kernel for
memory while a CI run went beside it, and its third start ran alone.

.. code-block:: text

   OPEN  electrical   6 of 13 items passed
   OPEN  slack        35 of 36 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.7157 % (at most 2.5), 19 mV at u_tp2 (86.724, 86.367)
           fail drop/VSS: 3.15 % (at most 2.5), 22.1 mV at u_tp0 (86.724, 264.249)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 64.225 ps (at most 60), u_l2.fill_data_port[244]$_DFF_P_/CLK; 24 of 9247 pins over
   PASS  mutants      2 of 2 items passed

The clock pin slew at TT of the L2 port fence's registers, 58.7 ps in
release-5, is now over its limit; it was read after the run and is listed,
with the other misses, in ``signoff/pending``. The mutant run kept four
survivors, among them bank 3's claim held in reset, which serves the bench's
refused requests within their bound without the claim (Top testbench plan).

The top's run ended SIGNOFF FAIL with 23 checks passing, drc among them
(no marker; the deck ran on 382 of the die's 1,908 windows), open on slack,
electrical, ir and goals, and failing on clocks and on levels. Levels reads
the partition's whole run, whose report says FAIL for its time-outs. The
flat IR check of layout-6 (flat-ir-6) passed: 1.88% on VDD and 1.91% on VSS
against 3%, the top's cells within 2.5%. At the time of this record
signoff-tp-6b had passed nothing yet: its func audit ended, and its shift
audit was still running.

5 What was not run
==================

base-6 was stopped in its route stage, once its placement and route-stage
figures had been read; its partition DEF equals release-5's. route-6a,
route-6a2, route-6b and place-6 were stopped or failed before a GDS. No flat
timing, IR or figures run was made on any layout of this record but
layout-6.

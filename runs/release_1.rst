..
   ===========================================================================
   release_1.rst : release run from a clean checkout, release bars, deck
   ===========================================================================

#############
Release 1.0
#############

The runs below are the release runs of the layouts of budget-4 (partition)
and route-4 (top). Runs release-1 and release-2 are ``make signoff`` from a
clean clone, release-2 on the release commit ebccb0d;
runs release-tp-1 and release-top-1 are ``signoff run --release`` of each
level on the layouts that the README quotes; run drc-5 is a reading of the
top's design rule markers.

1 make signoff from a clean checkout (release-1)
================================================

A clean clone of commit 3edcb50, with an empty ``build/``, ran
``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record``. The layout of
both levels was built from the checkout, at the pinned thread counts,
before the two whole sign-off runs and the project's checks. Its verdict
lines:

.. code-block:: text

   SIGNOFF PASS mau_tp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL mau (not signed off): 23 passed; failed: clocks; open: ir, drc, slack, electrical, goals;
     not applicable: frozen, antenna, rebuilt, faults, record
   fail slew/func/TT: 71.913 ps (at most 60), u_l2.fill_data_port[95]$_DFF_P_/CLK; 24 of 9103 pins over

``make handoff``, a prerequisite of the run, wrote the nine views of each
level with their checksums from the clean clone (``handoff: mau_tp, 9
views``; ``handoff: mau, 9 views``), the top's from the layout described
next. The partition came out as budget-4: its routed DEF and timing views are
the same files (same checksums), and its figures those of signoff-tp-4
(setup +4.6 ps, hold +6.2 ps, 95.0 mW, 76,433 cells).

The top did not. Its synthesis counted 34,808 cells against route-4's
35,613, and its layout gave a worst clock pin slew of 71.9 ps at TT (58.6 ps
on route-4), a hold miss of 0.7 ps on ``tp1_lkp_valid[1]``, 49 scan enable
pins over the slew limit at SS (worst 0.638 ns, in the L2 port's fill
registers) and a whole-die power of 579.0 mW. The cause is in the Makefile:
the top's synthesis read the partition's timing view only if that file
existed when make started. In one make from a clean checkout it did not,
so the top was synthesized with the partition as a bare black box, while
CI, which runs synthesis and layout as separate makes, and every record
synthesized it against the view. The project's checks of the same run are
a new make, which found the view, synthesized the top again and laid it out
as route-4; so they judged another top than the sign-off run before them.

Commit 2fea31b makes the top's synthesis depend on the partition's routed
slow view, so the partition is laid out first in every case. A clean clone
of that commit ran ``make build/mau/synth.v`` (4.4 minutes): it laid out
the partition and synthesized the top to the same netlist as route-4's
(checksum 9b21ae17ea76). CI on a clean clone of that commit (run ci-5)
then built the top's routed DEF to the same checksum as route-4's, with the
same ECO figures (+0.36 ps setup, -1.98 ps hold) and flat timing (-2.30 ps,
+4.10 ps), and ended CI PASS in 50.1 minutes, with the channel check open
as listed. Run release-2 (section 5) repeats the whole ``make signoff`` on
commit ebccb0d, whose flow is that of 2fea31b.

The figures of release-1's top were not written to ``runs/signoff.csv``,
which keeps signoff-top-4's, since its top is not the layout that the flow
now builds.

2 Project checks of release-1
=============================

The project's checks followed in one ``make -k`` (on the top that this
make synthesized again with the partition's view, section 1). The run took
117.6 minutes in all and ended with exit 2, from the four checks that fail
below, each of which ``signoff/pending`` lists:

.. table:: Project checks of release-1

   ===================== ======== ====================================================
   Check                 Result   Figure
   ===================== ======== ====================================================
   ``mau-channel``       fail     1 marker in the west channel (393 on the die)
   ``four-state-mau_tp`` pass     outputs known for 400 core cycles after reset
   ``four-state-mau``    pass     outputs known for 400 core cycles after reset
   ``scan-shift-mau_tp`` pass     8 chains of 211 to 1,891 flops, 0 mismatches
   ``scan-shift-mau``    pass     40 chains of 14 to 1,891 flops, 0 mismatches
   ``flat-timing``       fail     setup -2.30 ps at SS, hold +4.10 ps at FF; port
                                  pairs 13.8 to 20.0 ps (core) and 2.4 to 10.9 ps
                                  (ring), within 30
   ``latency-netlist``   pass     6 cycles at most, 32 of 32 pairs
   ``sustained-netlist`` pass     4.000 bank requests and 4.000 lookups of the lowest
                                  partition per clock, netlists and RTL
   ``floorplan-check``   fail     top 47.3% at the floorplan against 64% (53.8%
                                  placed); every other item passes
   ``figures``           fail     37 of 39: partition memory orientation (1 of 8) and
                                  flat setup
   ``bumps-check``       pass     the committed feed points match the floorplan's
   ``equiv``             pass     RTL to routed netlist with clock gate copies folded,
                                  and the folding proved, at both levels
   ===================== ======== ====================================================

These are the figures of runs ci-4, flat-4, figures-4, latency-net-4 and
sustained-net-4, on the same layouts.

3 Release bars (release-tp-1, release-top-1)
============================================

``signoff run --release`` was run on each level's layout of the records,
the partition's from budget-4 and the top's from route-4, with 4 cores
each:

.. code-block:: text

   SIGNOFF PASS mau_tp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mau (not signed off): 25 passed; failed: ir, drc, slack, electrical, goals;
     not applicable: frozen, antenna, rebuilt, faults

The partition passes the release bars (58 minutes). The top (86 minutes)
fails them on the five items that ``signoff/pending`` lists, with the
figures of signoff-top-4: drop 3.98% on VDD and 4.62% on VSS, 1,020 M4.S.2
and 60 M4.W.5 markers, hold -0.9 ps on ``tp3_lkp_valid[1]``, 23 scan
enable pins over the slew limit and 1,800 unbuffered TP ports, and the die
of 184,764 um2; under the release bars an open item fails. Its levels
check passes on the partition's run of the same GDS.

4 The top's design rule markers (drc-5)
=======================================

The markers of signoff-top-4 were read from its report and the GDS of
route-4 was read at them with KLayout's Python module. The 1,020 M4.S.2
markers lie at the pin edges of all three bank columns' line arrays,
368 at x = 223.8 um (banks 0 and 5), 388 at 259.8 um (banks 1, 3 and 6)
and 264 at 326.7 um (banks 2, 4 and 7); the record of drc-4 named only the
last two, from route-3's GDS. At the first pin of bank 1:

.. code-block:: text

   M4 wire   (256.704, 2.208; 259.764, 2.232)   top level, the router's
   M4 pin    (259.740, 2.208; 259.764, 2.232)   fakeram7_256x256, from its LEF
   M4 shape  (259.788, 2.160; 292.942, 2.256)   fakeram7_256x256, from its LEF
   marker    M4.S.2 between x = 259.764 and 259.788 (24 nm against 40 nm)

Each pin of ``fakeram7_256x256`` is a 24 nm square at the memory's edge,
and the memory, which has no layout and is drawn from its LEF, carries an
M4 shape that starts 24 nm beyond the pin. The router's wire joins the
pin and ends on it, so the gap to that shape stays. The partition's
memories (``fakeram7_64x256``, ``fakeregfile_64x64``) have 36 nm pins 60 nm
from their shape, and the partition's deck is clean. Of the 60 M4.W.5
markers, 46 lie at the tag ways' 36 nm pins (against 44 nm) and 14 at the
24 nm pins of one register file inside ``u_tp0`` at (127.2, 238.0 to
238.6) um, which the partition's own run did not show; the deck ran on
a share of the windows in both runs. No fix was tried: the shapes are the
memories' abstract as drawn, and no memory layout is in the kit.

5 make signoff on the release commit (release-2)
================================================

A clean clone of commit ebccb0d, with an empty ``build/``, ran
``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` in 104.6 minutes
(wall clock). Commit ebccb0d differs from 2fea31b in documents only. The
make synthesized the partition, laid it out, synthesized the top against
the partition's routed slow view and laid it out, at the pinned thread
counts, wrote the hand-off views of both levels (``handoff: mau_tp, 9
views``; ``handoff: mau, 9 views``), ran both whole sign-off runs and then
the project's checks. Its verdict lines:

.. code-block:: text

   SIGNOFF PASS mau_tp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mau (not signed off): 24 passed; open: ir, drc, slack, electrical, goals;
     not applicable: frozen, antenna, rebuilt, faults, record

Both levels came out as the records: the routed DEFs are those of budget-4
(checksum c5600eb4ff8b) and route-4 (825e63078c30), and the top's netlist
from synthesis is route-4's (9b21ae17ea76, 35,613 cells). The top's run
passed the clocks and levels checks and failed only on the items that
``signoff/pending`` lists, each with the figures of signoff-top-4:

.. code-block:: text

   fail slew/func/SS: 23 pins over; worst gen_bank[4].u_bank.s3_hit_way[0]$_DFF_P_/SE 0.3874 ns (at most 0.32)
   fail port_buffers: 1800 ports meet logic with no buffer or pad between
   fail hold/func/FF: -0.000915 ns (at least 0), tp3_lkp_valid[1] to u_tp3/lkp_valid[1]
   fail drop/VDD: 3.981 % (at most 2.5), 27.9 mV at u_tp2 (86.724, 86.367)
   fail drop/VSS: 4.6213 % (at most 2.5), 32.3 mV at u_tp2 (86.724, 86.751)
   fail rule/M4.S.2: 1020 of 'Min. horizontal spacing between M4 : 40nm'
   fail rule/M4.W.5: 60 of 'Min. horizontal width of M4 : 44nm'
   fail die_area_um2: 1.8476e+05 (at most 1.7026e+05)

The ``--record`` option wrote the same figures to ``runs/signoff.csv`` as
the committed file holds (no line changed): 95.0 mW for the partition,
579.2 mW for the whole die, 76,433 and 35,613 cells. Mutants: 28 of 30 and
20 of 20 (partition), 27 of 30 and 19 of 20 (top).

The project's checks, in one ``make -k`` after the two runs:

.. table:: Project checks of release-2

   ===================== ======== ====================================================
   Check                 Result   Figure
   ===================== ======== ====================================================
   ``mau-channel``       fail     1 marker in the west channel (393 on the die)
   ``four-state-mau_tp`` pass     outputs known for 400 core cycles after reset
   ``four-state-mau``    pass     outputs known for 400 core cycles after reset
   ``scan-shift-mau_tp`` pass     8 chains of 211 to 1,891 flops
   ``scan-shift-mau``    pass     40 chains of 14 to 1,891 flops
   ``flat-timing``       fail     setup -2.30 ps at SS, hold +4.10 ps at FF; port
                                  pairs 13.8 to 20.0 ps (core) and 2.4 to 10.9 ps
                                  (ring), within 30
   ``latency-netlist``   pass     6 cycles at most, 32 of 32 pairs
   ``sustained-netlist`` pass     4.000 bank requests and 4.000 lookups of the lowest
                                  partition per clock, netlist and RTL
   ``floorplan-check``   fail     top 47.3% at the floorplan against 64% (53.8%
                                  placed); every other item passes
   ``figures``           fail     37 of 39: partition memory orientation (1 of 8) and
                                  flat setup
   ``bumps-check``       pass     the committed feed points match the floorplan's
   ``equiv``             pass     RTL to routed netlist at both levels
   ===================== ======== ====================================================

Each failing check has its row in ``signoff/pending``. The release bars of
runs release-tp-1 and release-top-1 judged the same two layouts.

6 Not run
=========

``signoff run --release`` on release-2's own build folder; release-tp-1
and release-top-1 judged the same layouts (same DEF checksums). The
closure trials of the same day are in their own record.

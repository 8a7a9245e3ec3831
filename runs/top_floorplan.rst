..
   ===========================================================================
   top_floorplan.rst : west channel mouth, outline and top overflow
   ===========================================================================

##################################
Top floorplan: west channel mouth
##################################

1 Misses
========

The top's first floorplan missed three targets on the netlist with the
added stages of the L2 link and the return relays. The west channel's
global route at the floorplan overflowed, the top started at 58.6% against
the specification's 64%, and the placed top overflowed on its global route
and missed timing by far on global-route parasitics.

.. code-block:: text

   west channel: x 0 to 183.781 um, y 163.944 to 174.096 um
   congestion markers: 2433 on the die, 15 in the west channel
   comment: capacity:34 usage:37 congestion:3
   bbox = (182.9700, 165.8700) - (183.5400, 166.4400) on Layer -
   FAIL  utilization  58.6% of 51813 um2 at the floorplan, taps in (start 64%, within 2 points)

2 Cause
=======

The keep-out faces the west channel's mouth above y = 166.922 um, so every
L2 wire leaves through the 2.978 um gap below it or turns in the 4.717 um
corridor beside it. A cut of the trial route at the mouth showed, besides
about 280 L2 nets, the ring hops into and out of ``u_tp0`` (48 data bits
each, ``u_tp1`` to ``u_tp0`` to ``u_tp2``), the response pins of ``u_tp0``
that face the keep-out, and 19 of the inverters that drive the banks'
``wd_in``, which the trial placement had put in the channel. The corridor
also carried M5 and M6 straps that fed no rows. The overflow sat in the
gcells along the keep-out's south-west corner.

In the placed top the port registers of the fill's valid and tag, added
with the link's new stages, stood outside the port fence, and the inverter
between each request register and its output buffer stood in the spine, so
those port paths crossed the channel twice. Most of the placed top's
overflow was at the corner of ``u_tp2`` below the mouth, where its ring
and response pins meet the corridor's wires, and many of those routes were
pushed over the partition, which has no horizontal tracks for the top.

The utilization was measured again by hand from ``synth_cells.rpt``: own
cells 5,014.7 um2, macros 25,153.0 um2 at their LEF outlines, 7,225 taps of
0.029 um2, 30,378.3 um2 in all, over 167,738.4 um2 of core less 114,480.9
um2 of partitions inside it and 1,444 um2 of keep-out. That is 58.6%, as the
check reports, so the check's arithmetic is right. The floorplan document
(section 2.3) derives why no outline holds 64% at both levels with a
routable west channel, and why the present die is the only one that the
hardened partition allows.

3 Fix
=====

The fixes below are in the floorplan and placement scripts of the top.

* The port fence takes every L2 port register (``fill_(data|tag|valid)_port``
  as well), and after the ports are buffered the buffers and the inverters
  in a plain chain between a pin and its register join it.
* The fill's middle stage is fenced in two 14 um bands, 6 um clear of the
  keep-out and the corridor, bits 0 to 127 north of it and 128 to 255
  south, following the pin order.
* The corridor keeps no M5 or M6 straps.
* The 6 um beside ``u_tp2`` for 20 um below the channel has no rows.

Other ideas were judged at the global route and dropped: a rowless west
channel with no straps routed the mouth clean but put the repeaters of the
channel's wires far away (placed WNS -403 ps); a partial placement blockage
or a hard blockage below the mouth failed detailed placement on the fences
or on taps under it; moving the bands 15 um off the keep-out or 3 um, or
sending 160 or 96 bits north, left 1 to 3 markers in the channel or up to
1,623 tracks of overflow after placement.

4 Results
=========

The figures before and after are listed below. Both runs used the same
netlist and partition views.

.. table:: Before and after

   ================================= ==================== ====================
   Item                              Before               After
   ================================= ==================== ====================
   West channel markers (floorplan)  15                   0
   Markers on the die (floorplan)    2,433                420
   Top utilization, floorplan        58.6%                58.6%
   Top utilization, placed           67.5%                67.7%
   WNS, TNS placed (ps)              -82.5, -211.0        +48.7, 0
   WNS, TNS global routes (ps)       -660.9, -13,137.6    -381.6, -15,761.2
   Overflow after placement (tracks) 470                  179
   Overflow of the first routes      107,471              143,836
   ================================= ==================== ====================

The commands were, after copying the synthesized netlist and the
partition's views into the build folder:

.. code-block:: text

   make BUILD=build/top_fp PNR_BUILD=build/top_fp THREADS=6 \
     -o build/top_fp/mau/synth.v -o build/top_fp/mau_tp/views/mau_tp.lef \
     -o build/top_fp/mau_tp/views/mau_tp_slow.lib mau-channel mau-place
   make ... -o build/top_fp/mau/place.odb floorplan-faults

The floorplan check was run on both of the top's DEFs. At the floorplan it
fails only on utilization (58.6%). Placed, every item passes. The fault test
passes.

5 Open
======

* The top's starting utilization stays 58.6%, a miss of the specification's
  64% with no outline that meets it.
* Timing on the global routes got worse in TNS. The port to middle-stage
  paths of the fill line (-382 ps) run about 250 um round the keep-out, and
  between runs that differ only in the fences' places the global-route WNS
  moved between -131 and -390 ps. The band at the die-edge end and the
  middle stage's place are the next things to judge.
* The overflow first-routes figure rose, while the final overflow fell. The
  remaining 179 tracks sit at the corner of ``u_tp2``, where the
  partition's abstract blocks M1 to M6 up to its pins.
* The ring order (``u_tp1``, ``u_tp0``, ``u_tp2``, ``u_tp3``) and the
  partition's ring and response pins at the mouth were not changed. They
  belong to the RTL and to the partition's pin plan.
* Clock tree, detailed routing and sign-off were not run on this layout.

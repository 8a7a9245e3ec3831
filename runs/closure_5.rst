..
   ===========================================================================
   closure_5.rst : the partitions' current in the top's IR analysis, the
   flat drop of the die, the upper mesh's twins and the memories in the GDS
   ===========================================================================

#####################################################################
The flat drop of the die and the upper mesh's twins
#####################################################################

The runs below start from commit f89e8e8, whose layouts are release-4's
(partition budget-4, top bal-b). The partition's layout is not changed.
Only the top's ECO stage ran again, on release-4's routed top database, at
the pinned 7 threads; from drc-7 on, both levels' GDS leave the kit's
memories empty (section 5). IR figures are static drops at TT (0.70 V) with each
cell's power from the sign-off's power check, fed at the committed bump
feed points. "Solver" names the program that solved the grid: OpenROAD's
``analyze_power_grid``, which the sign-off command runs, or the router's
own.

.. table:: Runs

   ============== ============================================ ================ ================ ================
   Run            What ran                                     Worst drop       Top's cells      Partitions'
                                                               VDD / VSS        VDD / VSS        cells or pins
                                                                                                 VDD / VSS
   ============== ============================================ ================ ================ ================
   release-4      sign-off, partitions as single instances     3.98% / 4.62%    2.54% / 2.71%    3.98% / 4.62%
                                                                                                 (pins)
   ir-6           release-4's top, the project's inputs,       3.94% / 4.62%    2.52% / 2.71%    3.94% / 4.62%
                  partitions as single instances, OpenROAD                                       (pins)
   ir-6           the same, the router's solver                2.36% / 2.88%    2.36% / 2.37%    2.27% / 2.88%
                                                                                                 (pins)
   flat-ir-1      release-4 flat, OpenROAD                     2.86% / 2.72%    2.56% / 2.73%    2.86% / 2.59%
   flat-ir-1      the same, the router's solver                2.84% / 2.45%    2.35% / 2.36%    2.84% / 2.45%
   ir-7           release-4's top with M8 and M9 3.0 um wide,  2.65% / 3.05%    1.88% / 1.81%    2.65% / 3.05%
                  partitions as single instances, OpenROAD                                       (pins)
                  (read only: breaks the deck's 2 um)
   ir-7           the same, 4.0 um wide                        2.23% / 2.58%    1.66% / 1.62%    2.23% / 2.58%
                                                                                                 (pins)
   mesh-1         twins of M8 and M9 (section 3), partitions   2.67% / 3.14%    1.85% / 1.90%    2.67% / 3.14%
                  as single instances, OpenROAD                                                  (pins)
   mesh-1         the same layout flat, OpenROAD               1.87% / 1.90%    1.87% / 1.90%    1.87% / 1.79%
   mesh-1         the same layout flat, the router's solver    1.87% / 1.61%    1.63% / 1.59%    1.87% / 1.61%
   signoff-top-5  whole sign-off of mesh-1's top, --record     2.71% / 3.14%    1.88% / 1.90%    2.71% / 3.14%
                                                                                                 (pins)
   flat-ir-2      ``make flat-ir`` on mesh-1 with              1.87% / 1.90%    1.87% / 1.90%    1.87% / 1.79%
                  signoff-top-5's power: PASS
   ============== ============================================ ================ ================ ================

1 Where the top's analysis draws a partition's current
======================================================

The sign-off's voltage files of release-4 (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv``) hold one row for each partition: one terminal at
the partition's centre, (86.724, 86.751) um for ``u_tp2``, which carries
the worst figure of each rail (27.6 mV on VDD, 32.3 mV on VSS). The solver
takes a hardened block's power at one node, joined to the middle of each
of the block's supply pin shapes. The partition's supply pins are its M6
straps, 171.7 um long, so the analysis draws the partition's 95.0 mW (136
mA a rail) at the middles of its straps, on the partition's centre line.
Every strap then carries its share from the M7 crossings along its length
to that line. Release-4's largest drops in one segment were of this kind:
12.9 mV in 5.4 um of ``u_tp3``'s M6 strap at 1.81 mA (run record The
partitions' clock balance at FF and the top's output margin, section 8).
The partition's cells draw their current along every row instead, and the
partition's own run judges the drop from its M6 pins to its cells (0.495%,
release-4). The top's figure at the partitions' pins therefore counts a
path along the partition's straps that no cell of the partition uses.

2 The flat check
================

The project's own check (``make flat-ir``, ``checks/flat_ir.py``,
``checks/flat_ir.tcl``) writes a DEF of the whole die: the top's routed
DEF without the four partition instances, and the partition's routed DEF
in each of the four places (its cells, and its supply wires and vias,
mirrored as each copy is placed). Each cell takes its power from the
sign-off's power report of its own level (``power/instances.tsv``); each
partition copy takes the partition run's figures, as the top's sign-off
does. Metals take the platform's wire values (``setRC.tcl``) at their
minimum width in ohms a square, vias theirs a cut, and M8, M9 and V9,
which have none there, take M7's and V8's. The feed points are the
committed bump feed points, 1.6 um squares on M9. Each rail is solved
alone, and the check judges the worst drop at the top's cells against the
top's share (2.5%) and at the partitions' cells against the die's limit of
3% (Block specification, section 6.4), since the partition's own share
lies within that drop.

Run ir-6 checks the inputs: with the partitions put back as single
instances at 95.0 mW, OpenROAD's solver gave 3.94% and 4.62%, against the
sign-off's 3.98% and 4.62% on the same layout, and the top's cells within
0.02 point of the sign-off's. The router's solver gave 2.36% and 2.88%:
it reads both the partitions' pins and the tag memories lower (flat-ir-1:
2.35% against 2.56% at the top's cells on VDD, 2.36% against 2.73% on
VSS). The check therefore runs in OpenROAD, each rail in a session of its
own, side by side (6.2 minutes in all for 2.1 million cells in flat-ir-2;
the solver took 9.7 GB for both rails in one session in flat-ir-1).

On release-4 the flat die dropped 2.86% on VDD and 2.72% on VSS
(flat-ir-1), within the die's 3%, but the top's own cells, the tag
memories of banks 2 and 3, stood at 2.56% and 2.73%, over the top's 2.5%,
as in the sign-off's own figures for those cells (2.54% and 2.71%). The
flat analysis thus removes the partitions' false path along their straps,
and what is left at the top is the mesh's own drop.

3 Twins of the M8 and M9 straps
===============================

The top's M8 and M9 straps were 1.6 um wide, one of each net every 10.8
um. At 0.40 ohm a square a 10.8 um segment is 2.7 ohm, and the current of
a pad leaves it on one strap of each layer (run record The partitions'
clock balance at FF and the top's output margin, section 8: 11.6 mV in
9.4 um of M9 beside a VSS pad). The deck bars M8 and M9 wider than 2 um
(M8.W.5, M9.W.5) and wants 1 um between edges of 1 um or more (M8.S.8,
M9.S.8), so a wider strap is not open: straps of 3.0 um, set in the IR
inputs alone, gave the top's cells 1.88% and 1.81% (run ir-7), but would
break M8.W.5 and M9.W.5.

``flow/mau/mesh.tcl``, sourced by the top's ECO stage once routing is
final, gives every M8 and M9 strap a twin of its net 2.7 um beside it, in
the 3.8 um gap before the other net's strap: 1.1 um from it on each side.
The twin takes the grid's own via arrays, to every M7 strap of its net
that it crosses and to every M9 (M8) strap of its net, where both straps
hold the via whole. On route-4's top it added 64 M8 and 97 M9 twins,
6,152 M7 to M8 via arrays and 9,312 M8 to M9 arrays, and skipped none.
The feed points stay on the floorplan's straps. Signals stop at M7, so no
signal wire moved: the netlist is the same (``final.v`` equal to
release-4's), and only the extraction sees the twins above the M7 wires.

.. table:: The top before and after the twins

   ======================== ================ ================ ================= ================
   Figure                   release-4        mesh-1           Run of mesh-1     Limit
   ======================== ================ ================ ================= ================
   ECO setup / hold (ps)    +1.20 / +0.83    +0.77 / +0.29    mesh-1            0
   Sign-off setup / hold    +12.1 / +3.3     +11.8 / +2.5     signoff-top-5     0
   (ps)
   Flat setup SS / hold FF  +1.20 / +5.29    +0.77 / +5.25    figures-5         0
   (ps)
   Port skew, worst (ps)    19.3             19.3             figures-5         30
   Top power (mW)           579.2            579.2            signoff-top-5
   ======================== ================ ================ ================= ================

The twins put more metal above the top's M7 wires, which the extraction
sees as capacitance: the worst setup slack of the ECO's own timer fell by
0.43 ps and its hold slack by 0.54 ps, the core clock's latency to the
worst register rose 4.1 ps, and flat setup fell by 0.4 ps.

4 The top's sign-off run
========================

The whole sign-off run of mesh-1's top (signoff-top-5, ``--record``, 46
minutes at 8 jobs; a first start without ``--record`` was stopped after
two minutes and restarted with it) ended SIGNOFF OPEN: 25 checks passed, slack, clocks,
power, lvs, routing, grid, macros, levels and mutants among them, and ir,
drc, electrical and goals are open, as in release-4. Its excerpts:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   OPEN  ir           0 of 2 items passed
   OPEN  drc          3 of 5 items passed
   OPEN  electrical   6 of 13 items passed
   OPEN  goals        3 of 4 items passed
   SIGNOFF OPEN mau (not signed off): 25 passed; open: ir, drc, electrical, goals

   VDD  Percentage drop  : 2.71 %    (node of u_tp2)
   VSS  Percentage drop  : 3.14 %    (node of u_tp0)

Setup is met by 11.8 ps at SS and hold by 2.5 ps at FF, 0.3 and 0.8 ps
less than release-4's; the scan enable's worst slew pin reads 0.388 ns
against 0.386. The deck's markers are release-4's (1,020 M4.S.2, 60
M4.W.5): the twins added none. The IR check's figures lie at the
partitions' single nodes (section 1); the top's own cells read 1.88% and
1.90% in the same analysis. ``signoff/pending`` lists the IR item as a
tool item, with ``make flat-ir`` standing in, and the README says so.

The first ``make flat-ir`` on mesh-1 (flat-ir-2a) solved VDD and stopped
on VSS with "Cannot determine the supply voltage for VSS": each rail's
session had set its own rail's voltage alone, and a ground net's drop
counts against the supply's. The check now sets both rails' voltages in
every session and solves the one named. ``make flat-ir`` on mesh-1 with
signoff-top-5's power then (flat-ir-2) passed in 6.2 minutes: 1.87% on VDD and 1.90% on VSS, worst at the tag memories
of banks 2 and 3, and the partitions' cells at 1.87% and 1.79% at their
park buffers' register files. Its fault run (flat-ir-fault), the same die at three times
every cell's power, failed all four figures (5.62% and 5.71% at the top's
cells), as it must.

5 The memories left empty in the GDS (drc-7)
============================================

The deck's markers at the top, 1,020 M4.S.2 and 60 M4.W.5 in release-4
and again in signoff-top-5, lay at the memories' pins: each
``fakeram7_256x256`` pin, a 24 nm M4 square at the memory's edge, stood
24 nm from the same memory's M4 shape, and the tag ways' pins are 36 nm
wide against the rule's 44 nm (run record Release 1.0, section 4). The
GDS merge drew both shapes from the kit's abstract, since the memories
have no layout in the kit; the stock flow leaves such a cell empty, and
the sign-off takes a macro with no layout as a black box at its LEF pins.

Drc-7 merged both levels' GDS again from mesh-1's DEFs with the memories'
cells left empty (``flow/common/gds_merge.py``), and ran the sign-off's
``drc`` and ``lvs`` checks on them (``--only drc,lvs``):

.. code-block:: text

   mau_tp  PASS  lvs   7 of 7 items passed
           PASS  drc   3 of 3 items passed     drc_violations 0
   mau     PASS  lvs   7 of 7 items passed
                       note: black boxes with no layout, taken as their LEF pins:
                             fakeram7_256x256, fakeram7_64x28
           FAIL  drc   3 of 4 items passed     drc_violations 0
                       fail pending/*: nothing fails under the pending row mau:drc: remove the row

Both decks ran on the same windows as before (382 of the top's 1,908).
The merge now leaves the kit's memories empty, and any other cell with no
layout still stops it; the row ``mau:drc`` is removed.

6 make signoff on a clean clone (release-5)
===========================================

``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` ran on a clean
clone of commit 119b518 in 105.1 minutes. It built the partition's routed
DEF (md5 c5600eb4, budget-4's) and the top's (2bcaec36, mesh-1's, also
CI's in ci-11) again, and the recorded figures equal those committed in
``runs/signoff.csv``. Its verdict lines:

.. code-block:: text

   SIGNOFF PASS mau_tp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mau (not signed off): 26 passed; open: ir, electrical, goals;
     not applicable: frozen, antenna, rebuilt, faults, record
   mau  PASS  drc   3 of 3 items passed     (drc_violations 0)
   mau  OPEN  ir    drop/VDD 2.7079 % at u_tp2, drop/VSS 3.141 % at u_tp0 (at most 2.5)

The project's checks gave four-state PASS at both levels, scan shift PASS
through all 8 and 40 chains, flat timing +0.77 ps at SS and +5.25 ps at FF,
the latency table at 6 cycles for all 32 pairs, the sustained run at 4.000
bank requests and 4.000 lookups per clock on the RTL and the routed
netlists, equivalence proved at both levels, bumps-check PASS, and
``make flat-ir`` PASS at 1.87% and 1.90%. ``channel``, ``floorplan-check``
and ``figures`` (38 of 39) failed as their pending rows say.

7 Not run
=========

Twins on the M8 and M9 straps under the bump pads also as feed points (the
floorplan's feed points only were kept), M8 and M9 at 1.7 um, which the
same gaps would take, any change to the partition's M6 straps, and
``signoff run --release`` on release-5's layouts.

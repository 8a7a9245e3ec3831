..
   ===========================================================================
   floorplan.rst : outlines, macros, pins, power grid and scan of both levels
   ===========================================================================

###########################
Gembloux-MAU floorplan
###########################

1 Design
========

The unit is laid out as two levels. The texture-processor partition
(``mau_tp``) is hardened once and placed four times, one in each corner of
the top (``mau``). The eight metadata banks and the crossbar stand in a
vertical spine between the west and east pairs of partitions. Each partition
has its lookup and fetch ports on its outer edge at the die edge, and its
miss, response and ring ports on its inner edge, facing the spine. The L2
fabric enters through the channel between the two western partitions, and
the register ring through the channel between the two eastern ones.

The layout scripts are in ``flow/``, one folder a level, and
``flow/pnr.mk`` runs them as make targets (section 8). Every size and
position in this document is the one that the scripts set, and the
floorplan check (section 9) holds the placed layout to it.

2 Outlines
==========

2.1 Utilization
---------------

Utilization at each level counts that level's own standard cells and
macros over its core area, less the hardened partitions and the
keep-out. Both levels start at 64% of the synthesized netlist's area, and
the outline is derived from that. Scan flops, port buffers, taps and the
repairs of placement come on top, so a placed level reads more.

2.2 Areas and sizes
-------------------

The areas of the synthesized netlists (``build/LEVEL/synth_area.rpt`` and
``synth_cells.rpt``) are listed below, with the core area that each level
needs at 64%. Macros are counted at their LEF outlines, and taps count as
cells. The floorplan check measures the utilization again on every netlist
(section 9).

.. table:: Areas

   ========================== ============= =============== ========================
   Item                       Partition     Top (own)       Source
   ========================== ============= =============== ========================
   Standard cells (um2)       10,374.8      5,014.7         synthesis
   Macros (um2)               7,160.7       25,153.0        section 3 and 4.4
   Taps (um2)                 105.5         210.7           floorplan (7,225 at the
                                                            top)
   Own area (um2)             17,641.0      30,378.3        sum
   Core area at 64% (um2)     27,564        47,466          own area / 0.64
   ========================== ============= =============== ========================

The top's own cells are the synthesized total (105,553.9 um2) less the four
partitions, the eight line arrays and the 32 tag ways at their timing-view
areas (76,116.2, 22,015.1 and 2,407.9 um2). At the LEF outlines the macros
take 8 x 33.25 x 84.00 + 32 x 14.63 x 6.00 = 25,153.0 um2.

The partition's core follows from its area. Its height is set by the die:
with a channel C between the two partitions of a side and a margin m of
0.864 um between each partition and the die edge, a partition is
(H - C - 2m) / 2 tall, and it is as wide as its core area then requires.

The partition's sides are whole sites (0.054 um) and rows (0.27 um), and they
stand half a track pitch off the M4 and M5 grids (an odd multiple of
0.024 um). Mirrored about either axis, every pin of the partition then still
falls on one of the top's tracks. The die's sides follow the same rule, so
the die height is an odd multiple of 1.08 um and its width an odd multiple
of 0.216 um, and the partitions' corners lie on whole track pitches.

2.3 Top outline
---------------

The L2 port's wires leave the west channel past the keep-out. The keep-out
spans 0.55 H +- 19 um in y, while the channel lies at H / 2 +- C / 2, so it
faces the upper part of the channel's mouth. The wires can only pass below
the keep-out, in a gap G = 0.55 H - 19 - m - h tall, or turn in the corridor
between the west partitions and the keep-out, K = 0.4 W - 19 - m - w wide.
Both carry about 60 tracks a micron on the three layers of their direction.
The channel must also hold the port's 305 pins on M4 and M6 at one track,
which takes at least 8.5 um with the split of section 4.5.

A top at 64% needs 47,466 um2 of free core. With the partitions' share of
the core (about 4 x 28,620 um2) and the keep-out (1,444 um2) that is a core
of about 163,400 um2, so a 3:2 die of about 500.4 x 333.6 um whatever the
partition's aspect. On that die K + G = 1.15 H - 38 - 2m - (w + h), about
343.9 - (w + h) um. A partition of 27,605 um2 of core has w + h of at least
341 um, and the channel of 8.5 um or more limits its height to 161.7 um,
which makes it 179.7 um wide. The corridor and the gap then come to 0.6 and
1.9 um, room for about 150 wires, against the port's 305 and the response
and ring wires of ``u_tp0`` that face the keep-out. No outline holds 64% at
both levels with a routable west channel.

The first outline kept the partition at 178.200 x 163.080 um and the die
at 506.952 x 338.040 um, with a spine of 148.8 um, 4.717 um of corridor and
2.978 um of gap. It placed, but the top's cells grow from 5,015 um2 at
synthesis to 9,344 um2 once placed (scan flops, port buffers, repairs), and
the spine's rows between the 40 macros then stood 89% full. Detailed routing
of that layout went from 75,624 to 102,555 violations in its first two
iterations, nearly all in the 21.6 um pin channel between the west and
middle bank columns, and was stopped.

The spine is therefore widened at the same 3:2 outline and channel by making
the partition nearly square, at the same core area. The partition is
171.720 x 169.560 um (63.8% at synthesis), and the die 526.392 x 351.000 um
with a spine of 181.224 um, 18.973 um of corridor and 3.626 um of gap. The
spine's rows are 83% full after placement, and the top starts at 48.2% by
the definition of section 2.1. The floorplan check lists this figure as a
miss of the specification's starting 64%. At 64% the top's own area would
leave its rows fuller still than in the first outline, which did not route.

2.4 Derived sizes
-----------------

The sizes that follow from these rules are listed below.

.. table:: Derived sizes

   ============================== ==================== ======================================
   Size                           Value                Derivation
   ============================== ==================== ======================================
   Partition (W x H)              171.720 x 169.560 um core 167.40 x 165.24 um, 63.8% at
                                                       synthesis
   Partition core margin          2.16 um              8 rows, 40 sites
   Die (W x H)                    526.392 x 351.000 um 3:2, with the spine that routes
                                                       (section 2.3)
   Partition margin m             0.864 um             room for the top's pin and a straight
                                                       wire to the partition's pin
   Channel, west and east         10.152 um            H - 2 x 169.560 - 2m
   Spine width                    181.224 um           W - 2 x 171.720 - 2m
   Corridor to the keep-out       18.973 um            0.4 W - 19 - (m + 171.720)
   Gap below the keep-out         3.626 um             0.55 H - 19 - (m + 169.560)
   Top utilization at the start   48.2%                30,378 um2 over 63,080 um2 of core
                                                       less the partitions and the keep-out
   ============================== ==================== ======================================

3 Partition floorplan
=====================

3.1 Memories
------------

Each lane has one L0 line copy (``fakeram7_64x256``, 33.25 x 46.80 um) and
one park buffer (``fakeregfile_64x64``, 8.36 x 28.00 um). Every memory has
its pins on its left edge on M4, so it is placed in R0 to face west or in MY
to face east. Rotated placements are not used, since the pins would then lie
on a horizontal edge against the direction of M4.

The L0 copies stand on the south edge, which carries no pins, in two facing
pairs: lanes 0 and 1 share one pin channel, lanes 2 and 3 another. Each
channel opens north into the lane logic, and the fill data from the spine
edge reaches all four copies along the row. Each park buffer stands on its
lane's copy and faces west, except that of lane 0, which stands at the west
edge and faces east, so that each faces the bulk of its lane's logic.

The memory positions in the N orientation are listed below. Positions are
lower-left corners in um.

.. table:: Partition memories

   ====== ================== ============ ================== ============
   Lane   L0 copy (x, y)     Orientation  Park buffer (x, y) Orientation
   ====== ================== ============ ================== ============
   0      2.160, 2.160       MY (east)    2.160, 51.840      MY (east)
   1      47.358, 2.160      R0 (west)    72.198, 51.840     R0 (west)
   2      81.108, 2.160      MY (east)    105.948, 51.840    R0 (west)
   3      126.306, 2.160     R0 (west)    126.306, 51.840    R0 (west)
   ====== ================== ============ ================== ============

The pin channels are 12.0 um wide, and a strip of 16.5 um east of the
row is left to logic. The back-to-back copies of lanes 1 and 2
stand 0.5 um apart. A halo of 2 um around each memory takes no rows.

3.2 Pins
--------

The pin plan is given in the N orientation. The TP ports lie on the north
edge and the rest on the east edge, so that the same plan serves the N, FN,
FS and S placements: the north edge always meets the die edge and the east
edge always faces the spine. Pins are on M5 on the north edge and on M4 on
the east edge, each on a routing track.

.. table:: Partition pins by edge

   ======= ============================================ ==================================
   Edge    Ports                                        Position (N orientation)
   ======= ============================================ ==================================
   North   ``lkp_valid[i]``, ``lkp_data`` of lane i     west half of the i-th quarter
   North   ``fch_valid[i]``, ``fch_data`` of lane i     east half of the i-th quarter
   North   ``lkp_ready``, ``fch_ready``                 middle of the edge
   East    ``scan_en``, ``test_mode``, chains 0 to 6    top 4 um of the core
   East    ``miss_*``                                   5 to 15 um below the core's top
   East    ``core_clk``, ``core_rst_n``                 16 um below the core's top
   East    ``rsp_*``, ``ntf_*``                         from 18 um below the core's top to
                                                        y = 16.2 um
   East    ``ring_*``, chain 7                          y = 2.7 to 14.7 um, the corner on
                                                        the channel between a side's pair
   ======= ============================================ ==================================

The ring ports sit at the south-east corner, which lies on the channel
between the two partitions of a side in every orientation, so each ring hop
is short. The response port spreads over 127 um of the edge, so that its
relay at the top, which gathers every bank's line, spreads as far.

4 Top floorplan
===============

4.1 Partitions and channels
---------------------------

The partitions are placed as listed below. Their lower-left corners are in
um.

.. table:: Partition placement

   ========== ============= ============== ============================
   Instance   Orientation   Corner         Lower left (um)
   ========== ============= ============== ============================
   ``u_tp0``  N             northwest      0.864, 180.576
   ``u_tp1``  FN            northeast      353.808, 180.576
   ``u_tp2``  FS            southwest      0.864, 0.864
   ``u_tp3``  S             southeast      353.808, 0.864
   ========== ============= ============== ============================

The channels between ``u_tp0`` and ``u_tp2`` and between ``u_tp1`` and
``u_tp3`` are plain and 10.152 um wide, within the limit of 12 um. The west
channel carries the L2 port alone and the east channel the ring and the
clock, reset and test ports. Both carry a soft placement blockage, so the
placer's bulk stays in the spine while port buffers and repeaters may stand
in them.

The L2 port registers (the fill's valid, tag and data port registers, the
request outputs and the credits, 305 flops) stand in a fence of 60 um at
the die-edge end of the west channel. The port's buffers, and the inverters
in a plain chain between a pin and its register, join them there after the
ports are buffered. The hold buffers that the repairs after the clock tree
and on the global routes put between a fenced cell and a pin or another
fenced cell join the fence too, since no cell from outside a fence's group
may enter it. A fence of 36 um was full before those buffers came, and the
port registers then missed hold by 65 ps (run trial-a). Released after the
clock tree instead, the fence let the hold buffers spread into the channel,
and the global route overflowed by 6,428 tracks there (run trial-d). Their port paths have 45% of the period and the paths
into the spine a whole period, so the long run through the channel falls on
the latter.

4.2 West channel mouth
----------------------

The keep-out faces the channel's mouth above y = 174.050 um, so the L2
wires leave the channel through the gap of 3.626 um below the keep-out or
turn in the corridor of 18.973 um beside it (section 2.3). The corridor
also carries the ring hops into and out of ``u_tp0`` and the response pins
of ``u_tp0`` that face the keep-out. The floorplan keeps these ways clear
as listed below.

.. table:: West channel mouth

   ============================== ==================================================
   Item                           Setting
   ============================== ==================================================
   Corridor (179.064 to 183.781   no rows, and no M5 or M6 straps, from the channel
   um in x)                       to the keep-out's north edge
   Corner of ``u_tp2``            no rows in the 6 um beside the partition for 20 um
                                  below the channel, where the ring and response pins
                                  of ``u_tp2`` and the corridor's wires meet
   Fill middle stage              two fences of 14 um beside the keep-out, 6 um clear
                                  of it and of the corridor: bits 0 to 127 north of
                                  it, bits 128 to 255 south
   ============================== ==================================================

The fill data pins run from bit 0 at the channel's top to bit 255 near its
bottom, so the upper wires turn north and the lower ones pass below the
keep-out or turn south, and the two groups do not cross. Fenced this way,
the fill line's wires split between the two ways round the keep-out
instead of all crowding below it.

The west channel's global route is judged at the floorplan, after a trial
placement by wire length (``make mau-channel``). The channel runs from the
west die edge to the keep-out's west edge, over the channel's height, and
the target fails on any congested gcell there. Before these settings the
route showed 15 congested gcells, each short of 1 to 3 tracks, at the
channel's mouth along the keep-out's west edge. With them it shows none
(section 7).

4.3 Keep-out
------------

The keep-out is a 30 x 30 um square with a 4 um halo, centred 40% across and
55% up from the south-west corner. On this die its centre is at
(210.557, 193.050) um and it spans (191.557, 174.050) to (229.557,
212.050) um. It carries a hard placement blockage and
routing obstructions on M1 to M7, and the rows are cut one row clear of it,
so no tap, cell, rail or strap lands inside. Only the M8 and M9 mesh crosses
it. The wires that pass the keep-out turn along its east side, where bank 3's
pin edge faces it across a corridor of 30.2 um, and the halo takes tracks at
its corners. The rows are therefore also cut in a 20 um square centred on
each of the keep-out's two eastern corners, and in a 3 um strip along bank
3's pin edge, from which the router reaches the bank's pins. Without them
the top of the present RTL left 2,322 violations after three detailed route
calls, every one within 25 um of those corners or on that pin edge (runs
route-6b and route-6d). The west pair of partitions ends at x = 172.584 um, clear of the
keep-out's west edge by 18.973 um, which holds the rule that the partition
stays below 0.4 W less 19 um.

4.4 Banks
---------

The banks stand in three rows in the spine. A row of three banks is the
west channel, which the west partitions' relays take, a bank facing east
and a bank facing west across a shared pin channel, a bank facing east back
to back with the second, and the east channel, which that bank shares with
the east partitions' relays. The channels take the width that the three
columns leave (80.9 um) in the shares 2 : 4 : 3, so they are 18.0, 36.0 and
27.0 um wide. The two-bank row keeps the eastern pair, east of the
keep-out. The western banks face the middle channel rather than the west
channel, because the west channel already takes the west partitions'
response relays, each of which gathers the lines of all eight banks. Each bank's four tag ways
(``fakeram7_64x28``, 14.63 x 6.00 um) form a 2 x 2 block in the bank's own
column, on the side of the line array (``fakeram7_256x256``, 33.25 x 84.00 um)
that faces the middle of the die. The tag way beside the line array's pin
edge faces the same way, and the other faces the column's back. The two
ways stand back to back with a gap of 0.54 um, as the line arrays do:
their obstructions reach their edges on M1 to M4, and the 4 nm gap of the
first placement left 64 spacing violations between them (run route-1). All macros
stand on a 2.16 um pitch in y, so their M4 pins land on tracks.

The bank positions are listed below, as the routed top of run route-4
places them (read from its DEF). Positions are lower-left corners of the
line array in um.

.. table:: Bank placement

   ====== ============ ================= ============== ===================
   Bank   Row          Line array (x, y) Orientation    Tag block
   ====== ============ ================= ============== ===================
   0      south        190.566, 2.160    MY (east)      above
   1      south        259.740, 2.160    R0 (west)      above
   2      south        293.490, 2.160    MY (east)      above
   3      middle       259.740, 138.240  R0 (west)      below
   4      middle       293.490, 138.240  MY (east)      below
   5      north        190.566, 263.520  MY (east)      below
   6      north        259.740, 263.520  R0 (west)      below
   7      north        293.490, 263.520  MY (east)      below
   ====== ============ ================= ============== ===================

4.5 Pins
--------

The top's pins by edge are listed below.

.. table:: Top pins by edge

   ======= ============================================== =====================================
   Edge    Ports                                          Position and layer
   ======= ============================================== =====================================
   North   ``tp0_*``, ``tp1_*``                           over the partition's pin, M5
   South   ``tp2_*``, ``tp3_*``                           under the partition's pin, M5
   West    ``l2_*``                                       west channel, M4 and M6 at one track
   East    ``ring_*``, ``core_clk``, ``ring_clk``,        east channel, M4
           ``core_rst_n``, ``ring_rst_n``, ``scan_en``,
           ``test_mode``
   N, S    ``scan_in[8k+7:8k]``, ``scan_out[8k+7:8k]``    the spine's corner beside ``u_tpk``,
                                                          M5
   South   ``scan_in[39:32]``, ``scan_out[39:32]``        middle pin channel, M5
   ======= ============================================== =====================================

Each TP port stands straight over its partition's pin, 0.864 um away, and
the net between them has no buffer, because the margin holds no rows. The
electrical check wants a buffer at every port that switches, so this is an
open item: rows for the buffers between the die edge and the partitions made
the top's global-route timing worse by about 130 ps and did not route (runs
trial-h to route-4a, in the run record Port budgets, cross-level balance,
supply and outline, section 5). The scan ports' buffers are kept, placed
beside their pins and held there, since setup repair had taken the buffer of
``scan_in[36]`` out and left its wire bare to the chain's first flop in the
L2 port fence.

The L2 ports alternate between M4 (four of seven) and M6 (three of seven),
the share of the tracks that each layer has in the channel.

4.6 Clock entry of the partitions
---------------------------------

The tree builder balances a partition's clock pin by the insertion delay of
its timing view, and that left the registers of ``u_tp0`` 33 ps ahead of the
top's own and those of ``u_tp1`` and ``u_tp2`` 6 to 8 ps ahead (run flat-3).
The partition's views therefore also give the mean clock latency at its
registers at each corner, midway between early and late, from its written
parasitics. Once the tree is built, the mean arrival at each copy's
registers, its clock pin's arrival plus that latency, is compared with the
mean arrival at the top's registers at SS, and the copy's pin is delayed by
a buffer in front of it or by another size of its driver, whichever leaves
the smaller gap, until the gap is under the tolerance of 4 ps. The
partition port budgets count this tolerance (Constraints document,
section 4.1).

On the extracted wires of the routed top, the branch to the partitions'
pins slows less from FF to SS than the top's own tree, so copies balanced at
SS on placement estimates reach their registers late at FF: on route-4
``u_tp3`` by 6.7 ps and ``u_tp2`` by 3.8 ps, where the straight lookup
inputs have no hold in hand. The ECO stage therefore balances again on the
extracted wires, before its repair: a buffer of the branch that clocks
partitions alone is swapped to its SLVT twin, which has the same footprint
and pins, so no cell moves and no wire changes. Each step takes the swap
that leaves the latest copy least late at FF, until every copy is at most
2 ps late at FF, while no copy reaches its registers more than 17 ps before
the top's at SS (Constraints document, section 4.1). On route-4 the one swap taken was ``clkbuf_4_1__f_core_clk``,
the buffer that feeds ``u_tp2`` and ``u_tp3``; it left the four copies
-0.8 to 3.0 ps late at FF and 4.5 to 13.5 ps early at SS, and a further swap
for ``u_tp3`` alone would have put it 17.9 ps early at SS (run bal-a).

5 Power grid
============

5.1 Layers
----------

The grid of each level is listed below. Widths and pitches are in um.

.. table:: Power grid

   ========= ======= ================ ======= ======= ===========================
   Level     Layer   Use              Width   Pitch   Vias to the layer below
   ========= ======= ================ ======= ======= ===========================
   both      M1, M2  rails            0.018   0.54    M1 to M2
   both      M5      straps           0.12    1.35    M2 to M5
   both      M6      straps           0.288   5.4     M5 to M6
   ``mau``   M7      straps           0.544   5.4     M6 to M7, cut pitch 0.078
   ``mau``   M8      mesh             1.6     10.8    M7 to M8
   ``mau``   M9      mesh, bumps      1.6     10.8    M8 to M9, cut pitch 0.114
   ``mau``   M8, M9  twins, after     1.6     10.8    as the mesh
                     routing
   ========= ======= ================ ======= ======= ===========================

In the partition the grid's M6 straps are its supply pins. At the top the M7
straps cross every partition and take vias to those pins. Over the memories
the M5 straps take vias to the memories' M4 supply bars. The M6 to M7 and
M8 to M9 vias are given the cut pitches above, because the default via
arrays break the kit's spacing rules there. The M1 to M7 grid stops at the
keep-out.

Once the top is routed, its ECO stage gives every M8 and M9 strap a twin
of its net 2.7 um beside it (``flow/mau/mesh.tcl``), in the 3.8 um gap
before the other net's strap, which leaves 1.1 um on each side against the
deck's 1 um for wide edges. The twins take the mesh's own via arrays to
the M7 straps and across. Each net then has two 1.6 um straps every
10.8 um on each layer; a single wider strap is barred by the deck's 2 um
maximum width of M8 and M9. Signals stop at M7, so the twins move no wire
and no cell (run mesh-1).

5.2 Bumps
---------

Each rail's pads stand on a square grid of 50 um with 16 um pads, the VSS
grid offset by half a pitch in both directions, wherever the whole pad lies
on the die (70 VDD and 60 VSS pads). A pad feeds the M9 straps of its net
under it, at three points along each. The M9 pitch of 10.8 um puts at least
one strap of each net under every pad. The floorplan writes the feed points
(91 VDD and 78 VSS straps under pads) in the form of the IR analysis'
sources, and a copy of them is committed as the sign-off configuration's
supply sources, which make bumps-check holds to the floorplan's. Until run
ir-4 the IR analysis had not been given them and fed each rail only at its
M9 strap ends on the north and south die edges.

5.3 IR drop
-----------

The static drop limit of 3% of the supply a rail is shared between the
levels, since their drops add: 2.5% at the top, which carries every
partition's current from the bumps, and 0.5% in the partition. The
partition's current enters through its M6 straps, which the top's M7 straps
cross every 5.4 um. Within the partition it reaches a cell through at most
2.7 um of M6, 2.7 um of M5 and 0.7 um of rail.

The grid was sized by the router's static analysis on the placed levels,
at SS (0.63 V), with an activity of 0.1 at the inputs, the cells' power
from Liberty, the memories at the specification's figures and, at the top,
each partition at its own total (102 mW) and the bumps above as sources.
These are estimates: sign-off analyses the workload's power at its own
corner. The results are listed below.

.. table:: IR drop estimates at placement

   ========== ================================= ======== ======== ========
   Level      Grid                              Power    VDD      VSS
   ========== ================================= ======== ======== ========
   ``mau_tp`` M5 at 5.4 um, memories by Liberty 141 mW   2.86%    2.69%
   ``mau_tp`` M5 at 1.35 um (as built)          102 mW   0.68%    0.63%
   ``mau``    M5 at 5.4 um, M7 at 10.8 um       550 mW   6.12%    4.09%
   ``mau``    M5 at 1.35 um, M7 at 5.4 um       550 mW   2.25%    3.36%
              (as built)
   ========== ================================= ======== ======== ========

Fed at the bumps, route-3's layout dropped 2.53% on VDD (17.7 mV) with
each partition counted at 0 W (run ir-4). The drop is local, 15 to 18 mV at
the tag memories of each bank row: each memory's 6 mA at the workload's
power leaves it on M5 straps 2.7 um long to the nearest M6 strap of its net
and on M7 straps up to 5.4 um long to the nearest M8 strap. M8 and M9 at
5.4 um per net would halve the M7 share, but that grid made the top's
global-route timing worse by 110 ps (runs route-4a and trial-k) and was
not kept.

With the partitions' current counted (run release-4), the worst drop of
each rail lies on the partitions' centre lines (27.9 mV on VDD and 32.3 mV
on VSS), reached along the partitions' own M6 supply straps, and the top's
own cells drop at most 19.0 mV on VSS, mostly in the single M9 and M8
straps within 10 um of each feed point. Signals stop at M7, so M8 and M9
take no signal track. Built again with M8 and M9 at 5.4 um (run ir-5), the
top placed differently from a change in the placer's routing estimate in
its third decimal, and the route stage's repair then added 17,242 buffers
and overflowed, as in route-4a.

Those worst figures lie at one node a partition: the analysis draws a
partition's power at the middle of each of its M6 supply pins, 171.7 um
straps, so its current runs along the partition's straps to their middle,
where no cell of the partition draws it. A flat analysis of the whole die
with the same solver, each partition's cells and wires in place
(``make flat-ir``), gave release-4 2.86% on VDD and 2.72% on VSS, with the
top's own cells, the tag memories of banks 2 and 3, at 2.56% and 2.73%
(run flat-ir-1). The twins of M8 and M9 built after routing took the top's
cells to 1.88% and 1.90% in the sign-off's analysis (signoff-top-5), whose
figure at the partitions' centre nodes is still 2.71% and 3.14%, and the
flat die to 1.87% on VDD and 1.90% on VSS (run flat-ir-2). The run record The flat drop of
the die and the upper mesh's twins gives the figures of each run.

The M5 straps set the partition's drop. With the memories by Liberty, M5 at
2.7 um gave 1.07% and at 1.35 um 0.68%, while M6 at 2.7 um as well changed
it by under 0.1 point. Both
levels still stand above their shares in this estimate: the partition at a
logic hot spot near the tag array, the top south of the keep-out, where the
M7 straps stop and the L2 and crossbar logic is dense.

6 Scan
======

Every flop is a scan flop. The flops of the netlist (``DFFHQNx1`` to ``x3``)
are replaced after the floorplan by ``SDFHx1`` to ``x3`` of the same drive and
flavour, which also have only an inverted output, so the swap keeps each
register's polarity. The scan path inverts at every stage, so a chain shifts
the complement of its input at every other flop.

The chains are stitched after a first placement by wire length. Each
domain's flops are ordered in a serpentine over 5 um bands, and the order is
cut into that domain's chains, so that each chain covers one stretch of the
layout. A chain never ends on the first stage of a synchronizer: where the
last flop of a chain would be one, it moves to the front. The cells are then
placed again with the chains in.

The chains of each level are listed below.

.. table:: Scan chains

   ========== =============================== ============ ====================
   Level      Chains                          Domain       Ports
   ========== =============================== ============ ====================
   ``mau_tp`` 0 to 6                          core_clk     ``scan_in[6:0]``
   ``mau_tp`` 7                               ring_clk     ``scan_in[7]``
   ``mau``    32 to 38                        core_clk     ``scan_in[38:32]``
   ``mau``    39                              ring_clk     ``scan_in[39]``
   ========== =============================== ============ ====================

At the top, ``scan_in[8k + j]`` and ``scan_out[8k + j]`` reach chain j of
``u_tpk``.

7 Placement
===========

Placement is timing-driven at SS, with the functional constraints, the scan
flops and clock gates in, 5% derates on cells and nets and 10% on the
memories, and the setup uncertainty of 20 ps. Clocks are ideal until the
clock tree is built. Ports are buffered at both levels, but for the TP ports
of the top (section 4.5). After placement a global route reports the
congestion.

The placed results are listed below, from the layouts that the flow of
commit e7b9c4e builds (run eco-7f; make targets ``mau_tp-gds``,
``mau_tp-views`` and ``mau-gds``). The figures are those of
``build/LEVEL/place_timing.rpt`` (placement parasitics) and
``place_timing_routed.rpt`` (parasitics of the global routes), the last
overflow of the placement stage's global route, and the utilization that the
timer reports for the whole core, memories and, at the top, partitions
included.

.. table:: Placement results (eco-7f)

   ========== =================== =================== ========= ===========
   Level      WNS, TNS (ps),      WNS, TNS (ps),      Overflow  Core
              placed              global routes       (tracks)  utilization
   ========== =================== =================== ========= ===========
   ``mau_tp`` +14.0, 0            -19.7, -235.6       0         70.4%
   ``mau``    +25.6, 0            +6.2, 0             0         82.8%
   ========== =================== =================== ========= ===========

Both levels meet the period at placement, and the top on its global routes
as well; the tree stage's repair and the ECO stage on the extracted layout
take the rest (run record The arbiter's order and the top's closing ECO). At the
route stage the top's global routing keeps a quarter of each signal layer's
tracks back for what detailed routing loses to vias and pins, and the
incremental route starts ahead of the stage's repairs, so that every net
they change is routed again. On the first outline the top missed by 382 ps on the
global routes, mostly on the L2 fill line round the keep-out, and its
spine's rows were 89% full. The clock tree, routing and their results are
described in the run records.

8 Make targets
==============

The stages and their make targets are listed below. Each stage writes its
database (``.odb``) and a DEF into ``build/LEVEL/``. A stage runs again when
the content of one of its inputs changes, whatever their dates, and a stage
whose result comes out the same does not start the next one again.

.. table:: Layout stages

   ==================== ===================================== ==========================================
   Target               Script                                Result
   ==================== ===================================== ==========================================
   ``mau_tp-floorplan`` ``flow/mau_tp/floorplan.tcl``         outline, memories, pins, taps, grid
   ``mau_tp-scan``      ``flow/mau_tp/scan.tcl``              scan flops
   ``mau_tp-place``     ``flow/mau_tp/place.tcl``             chains, placement, timing, congestion
   ``mau_tp-cts``       ``flow/common/cts.tcl``               clock trees, setup and hold repair
   ``mau_tp-route``     ``flow/common/route.tcl``             global and detailed routes, with up to
                                                              three detailed calls while violations
                                                              remain
   ``mau_tp-eco``       ``flow/common/eco.tcl``               repair on the extracted layout, fill,
                                                              ``final.def``, ``final.v``, ``final.spef``
   ``mau_tp-gds``       ``flow/common/gds_merge.py``          ``final.gds``
   ``mau_tp-views``     ``flow/common/views.tcl``             abstract LEF, slow, fast and typical
                                                              timing views of the repaired partition
   ``mau-floorplan``    ``flow/mau/floorplan.tcl``            outline, partitions, banks, keep-out,
                                                              fence, pins, taps, grid, bumps
   ``mau-channel``      ``flow/mau/channel.tcl``              global route of the west channel, which
                                                              fails on any overflow there
   ``mau-scan``         ``flow/mau/scan.tcl``                 scan flops
   ``mau-place``        ``flow/mau/place.tcl``                chains, placement, timing, congestion
   ``mau-cts``          ``flow/common/cts.tcl``               as for the partition
   ``mau-route``        ``flow/common/route.tcl``             as for the partition
   ``mau-eco``          ``flow/common/eco.tcl``               as for the partition; before the repair,
                                                              hold buffers off input paths that miss
                                                              setup (``trim_hold.tcl``); after it,
                                                              the scan enable and test mode trees
                                                              (``case_nets.tcl``) and repeaters on
                                                              long nets (``long_nets.tcl``)
   ``mau-gds``          ``flow/common/gds_merge.py``          ``final.gds``, with the partition's GDS
   ``mau-views``        ``flow/common/views.tcl``             abstract LEF and timing views of the top
   ``handoff``          ``flow/pnr.mk``                       GDS, LEF, Liberty by corner, netlist,
                                                              SPEF and SDC by mode of both levels in
                                                              ``build/handoff/LEVEL``, with checksums
   ``pnr-pictures``     ``checks/layout_picture.tcl``         ``place.png`` of each level
   ``floorplan-check``  ``checks/floorplan_check.tcl``        section 9, both levels and stages
   ``floorplan-faults`` ``tests/faults/floorplan_fault.tcl``  section 9.2
   ``figures``          ``checks/figures.mk``                 section 10, the routed levels' figures
   ``figures-faults``   ``tests/faults/routed_fault.tcl``     section 10.3
   ``floorplan-items``  ``checks/items.mk``                   ``floorplan-check`` of both levels and
                                                              stages, each item judged against its own
                                                              row of ``signoff/pending``
   ``channel-items``    ``checks/items.mk``                   ``mau-channel``, each marker in the
                                                              channel judged as an item of its own
   ``items-fault``      ``checks/items.mk``                   the item judge on damaged inputs
   ==================== ===================================== ==========================================

Each corner's timing view of a level is written in a session of its
own, from the functional constraints without their driving cells, since the
driver would otherwise enter every arc of the view. The hand-off SDC files
source the sign-off command's ``sdc.tcl`` for the mean clock arrival, so
they need it where they are read.

9 Floorplan check
=================

9.1 Items
---------

``checks/floorplan_check.tcl`` reads a level's DEF, the level's settings
(``flow/LEVEL/settings.tcl``) and its sign-off limits, and exits with 1 on
any miss and 2 when it cannot run. On the floorplan's DEF it judges the
items that need no placed cells, and on the routed DEF it adds the SLVT
share. ``make floorplan-items`` runs it on both levels at the floorplan and
placed, writes each verdict as a row keyed ``floorplan_check/LEVEL/STAGE/ITEM``
(each memory's orientation an item of its own), and judges every row against
the row of ``signoff/pending`` with its key. An unlisted miss fails, a listed
item that passes fails as stale, and a listed miss stays open. Its items are
listed below.

.. table:: Floorplan check items

   ==================== ===========================================================
   Item                 Passes when
   ==================== ===========================================================
   outline              the die is the size that the settings give
   placed               every instance is placed
   utilization          the level's utilization (section 2.1) is within 2 points
                        of 64% at the floorplan, between 62% and 80% placed,
                        and at most 80% routed
   SLVT share           SLVT cells are at most 25% of the level's standard
                        cells, routed
   partition            each partition has its orientation and corner (top)
   channel              each side's channel is over 0 and at most 12 um wide and
                        holds no macro (top)
   partition width      the west pair ends west of the keep-out (top)
   keep-out             no instance, pin, or M1 to M7 shape of the grid or of a
                        routed wire or via inside, a hard placement blockage
                        and obstructions on M1 to M7 (top)
   pin sides            every signal pin lies on its planned edge, and every L2
                        pin in the west channel on M4 or M6
   macro orientation    every memory faces its logic: more of its cells stand in
                        front of its pin edge than in the open space behind it,
                        and no macro stands within the halo in front of it
   scan chain           each chain runs from its input to its output through
                        flops of its domain only, and does not end on a
                        synchronizer's first stage
   scan coverage        every register is on exactly one chain
   partition chains     each partition's chains reach the top's ports (top)
   routing layers       the flow's top signal layer is the limits' one, and no
                        routed signal wire or via lies above it
   supply layers        no supply wire lies above the limits' supply layer
   ==================== ===========================================================

9.2 Fault test
--------------

``tests/faults/floorplan_fault.tcl`` moves one placed cell of the top's DEF
onto the keep-out's centre and runs the check on the copy. It passes only
when the check exits with 1 and names exactly one instance in the keep-out.

9.3 Results
-----------

The check's results on the layouts of section 7 are listed below.

.. table:: Floorplan check results

   ========== ============ =========================================================
   Level      Stage        Result
   ========== ============ =========================================================
   ``mau_tp`` floorplan    all items pass, utilization 64.5%
   ``mau_tp`` place        all items pass, 8 chains (7 x 1,890 or 1,891 flops and
                           211), 13,444 registers on them
   ``mau``    floorplan    utilization 47.1% misses the 64% start (section 2.3),
                           all other items pass
   ``mau``    place        utilization 53.7% misses the 64% start, all other
                           items pass, 8 chains
   ========== ============ =========================================================

The fault test passes: the check fails with exactly one instance in the
keep-out.

10 Routed figures
=================

The routed layout of each level is held to the floorplan once more, and the
flat timing session of both levels measures the clock skew between the
registers at the two ends of every path through a partition's edge. The
sign-off command measures neither. ``make figures`` runs the floorplan check
on both routed DEFs and both flat sessions, and writes one table of the
figures to ``build/figures/figures.txt``. It prints every row and fails when
a figure misses its limit or a row is missing.

10.1 Measures
-------------

After routing, utilization is counted as in section 2.1, with taps in and
fill and decap cells left out. The start of 64% is judged at the floorplan,
so the routed figure is held to the placement limit of 80%. The SLVT share is
the number of SLVT cells (masters ending in ``_ASAP7_75t_SL``) over all
standard cells of the level, with fill, decap and tap cells left out by
their LEF class, and must not exceed 25%. The keep-out and routing layer
items count every routed wire and via of the signal nets.

Port skew is measured at SS and at FF, one corner a session. For each
partition copy and clock, the paths through the copy's pins are followed to
their launch and capture registers. A register's clock arrival is the late
arrival of the rising edge at its clock pin. Every launch register of a pin
pairs with every capture register of that pin on the other side of the edge,
and the largest difference between the two arrivals of a pair must not
exceed 30 ps. This is the sign-off's rule for port registers on ASAP7 (5% of
the period or 30 ps of the mean) applied to the pair, with the 30 ps taken.
Ports end no pair, registers of different clocks are not paired, and a copy
or clock without a pair fails.

10.2 Results
------------

The floorplan figures of run figures-4, on the layouts of runs budget-4
(partition) and route-4 (top), are listed below.

.. table:: Routed floorplan figures (run figures-4)

   ================================ ============ ================ ================
   Figure                           ``mau_tp``   ``mau``          Limit
   ================================ ============ ================ ================
   Utilization, routed              72.5%        55.0%            80%
   SLVT share                       19.6%        15.4%            25%
   Channels, west and east          n/a          10.152 um, plain 12.0 um, plain
   Partition width                  n/a          172.584 um       below 191.557 um
   Keep-out instances, pins, wires  n/a          0, 0, 0          0
   Keep-out blockages               n/a          hard, 0 open     hard, 0 open
   Pins off their edge              0            0                0
   Memories not facing their logic  1 of 8       0 of 40          0
   Top signal layer, nets above it  M6, 0        M7, 0            M6 and M7
   Supply nets above the top layer  0            0                0
   Other items of section 9.1       11 of 11     16 of 16         all pass
   Flat setup slack at SS           n/a          -2.3 ps          0
                                                 (+0.36 ps,
                                                 flat-4b)
   Flat hold slack at FF            n/a          +4.1 ps          0
                                                 (+2.43 ps,
                                                 flat-4b)
   ================================ ============ ================ ================

Two of the 39 figures missed in figures-4. The partition memory
``g_lane[0].u_park.u_buffer.u_regfile`` has 232 of its cells behind it and
158 in front, since the port buffers now stand at the partition's pins
(run record Port budgets, cross-level balance, supply and outline,
section 8). The flat setup miss was on the L2 output ``l2_req_addr[17]``;
the flat timing script then read the constraints before the parasitics, so
the register from which the port budgets count was picked from wires with no
load. Read in the right order on the same layout (run flat-4b), flat timing
passes at +0.36 ps setup and +2.43 ps hold, and 38 of the 39 figures are
met (run figures-4b; run record Flat timing's
reference, lane 0's park buffer and the top ECO, section 1). Turning the
park buffer to face its logic cured the orientation figure, but the top
built on that partition failed the sign-off's clock slew check (same
record, section 6), and the flow keeps the orientation of figures-4.

The port skew of the same run is listed below, in ps. "Inside" and
"outside" are the mean arrivals of the copy's own registers and of those at
the other end of its paths.

.. table:: Port skew (run figures-4)

   ========= ========= ======== ========= ========== ======== ========= ==========
   Copy      Clock     SS       SS        SS worst   FF       FF        FF worst
                       inside   outside   pair       inside   outside   pair
   ========= ========= ======== ========= ========== ======== ========= ==========
   ``u_tp0`` core_clk  612.8    608.3     19.0       371.9    364.5     15.9
   ``u_tp1`` core_clk  612.8    609.6     16.8       370.1    366.8     13.8
   ``u_tp2`` core_clk  616.4    608.7     18.1       374.5    365.3     16.4
   ``u_tp3`` core_clk  619.8    612.8     20.0       377.6    368.8     19.8
   ``u_tp0`` ring_clk  411.4    411.5     9.5        252.9    252.8     2.4
   ``u_tp1`` ring_clk  411.2    411.5     9.5        253.0    252.9     2.6
   ``u_tp2`` ring_clk  411.1    410.5     9.8        252.6    252.6     2.4
   ``u_tp3`` ring_clk  409.6    412.5     10.9       252.3    253.0     2.4
   ========= ========= ======== ========= ========== ======== ========= ==========

Every port pair meets the 30 ps. On route-3 (run figures-3) the core clock
missed it at ``u_tp0`` (50.8 ps at SS) and ``u_tp1`` (32.4 ps), where the
tree builder had left ``u_tp0``'s clock pin one buffer level short; the
balance of section 4.6 brought every copy within 20 ps.

On the top of run bal-b, whose ECO stage balances the copies again at FF
(section 4.6), the release run of the same figures (run release-4) met 38
of the 39 again, with the same miss, the top's SLVT share at 15.7%, flat
timing at +1.20 ps setup and +5.29 ps hold, and the port skew below. The
current top, with the twins of its M8 and M9 straps (run figures-5), gave
the same 38 of 39, flat timing at +0.77 ps and +5.25 ps, and the same
worst port skew of 19.3 ps.

.. table:: Port skew (run release-4)

   ========= ========= ======== ========= ========== ======== ========= ==========
   Copy      Clock     SS       SS        SS worst   FF       FF        FF worst
                       inside   outside   pair       inside   outside   pair
   ========= ========= ======== ========= ========== ======== ========= ==========
   ``u_tp0`` core_clk  612.6    607.6     19.3       371.8    364.0     16.1
   ``u_tp1`` core_clk  612.6    609.2     17.0       370.0    366.5     13.9
   ``u_tp2`` core_clk  605.1    608.0     17.6       370.6    364.8     13.0
   ``u_tp3`` core_clk  608.5    612.4     14.8       373.5    368.5     16.0
   ``u_tp0`` ring_clk  411.1    411.2     9.6        252.7    252.6     2.4
   ``u_tp1`` ring_clk  411.0    411.2     9.5        252.9    252.7     2.6
   ``u_tp2`` ring_clk  410.8    410.2     9.9        252.4    252.4     2.4
   ``u_tp3`` ring_clk  409.4    412.2     10.8       252.2    252.8     2.3
   ========= ========= ======== ========= ========== ======== ========= ==========

10.3 Fault tests
----------------

``make figures-faults`` damages one input for each check and passes only
when the check fails with exit 1 on the damaged item. The cases are listed
below. All of them failed as they must on the layouts of runs figures-1
to figures-3.

.. table:: Routed figure fault tests

   ================================================ ==============================================
   Damaged input                                    Failing items
   ================================================ ==============================================
   Partition's routed DEF with every LVT ``INVx1``  utilization (86.4%) and SLVT share (32.4%)
   replaced by the SLVT ``BUFx16f``
   Top's routed DEF with one M3 wire across the     keep-out wires (1 routed shape)
   keep-out's centre
   ``tests/cases/port_skew_over.rpt``               the pair of 31.0 ps
   ``tests/cases/port_skew_empty.rpt``              the copy without a pair
   ``tests/cases/figures_missed.tsv``               the table, with one missed figure
   ================================================ ==============================================

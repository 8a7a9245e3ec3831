..
   ===========================================================================
   integration.rst : the die's boundary for chip integration
   ===========================================================================

###############################
Gembloux-MAU integration notes
###############################

1 Design
========

Gembloux-MAU is delivered to the shader engine as one hard block (``mau``)
of 526.392 x 351.000 um. It contains four placed copies of the
texture-processor partition (``mau_tp``), one in each corner, and the eight
metadata banks in the spine between them. The chip meets it at the lookup and
fetch ports of the four texture processors on the north and south edges, at
the L2 fabric port on the west edge, and at the register ring, clocks,
resets and test controls on the east edge. Supply enters from bumps on the
M9 mesh. The thermal sensor's keep-out lies inside the outline, west of the
spine.

Unless a table names another run, the figures below come from the current
layout, the top of run mesh-1 with the partition of run budget-4; mesh-1 is
bal-b with twins of its M8 and M9 supply straps, and bal-b is route-4 with
another ECO stage, so route-4's outline, pins, grid, tree and routing
stand, and only the ECO's cells and wires and the twins differ. The
design is not signed off, and its open items are listed in section 10.

2 Outline and pins
==================

2.1 Outline
-----------

The outline of run route-4 is listed below, from the top's layout settings
and its routed DEF.

.. table:: Outline

   ============================ ================================================
   Item                         Value
   ============================ ================================================
   Die (W x H)                  526.392 x 351.000 um (184,764 um2), 3:2
   Core                         2.160 um inside the die on each side
   Partition (W x H)            171.720 x 169.560 um, 0.864 um inside each corner
   Channels, west and east      10.152 um, plain
   Top signal layers            M2 to M7, clocks on M4 to M7
   Partition signal layers      M2 to M6
   Supply layers above signals  M8 and M9 mesh, bumps above M9
   ============================ ================================================

The die is larger than the die-area goal of 170,256 um2 (section 10). The
partitions are placed as listed below. Lower-left corners are those of the
placed instances in the routed DEF of run route-4.

.. table:: Partition placement

   ========== ============= ========== ================== =========
   Instance   Orientation   Corner     Lower left (um)    Serves
   ========== ============= ========== ================== =========
   ``u_tp0``  N             northwest  0.864, 180.576     TP0
   ``u_tp1``  FN            northeast  353.808, 180.576   TP1
   ``u_tp2``  FS            southwest  0.864, 0.864       TP2
   ``u_tp3``  S             southeast  353.808, 0.864     TP3
   ========== ============= ========== ================== =========

2.2 Pin map
-----------

The signal pins by edge are listed below. Positions run along the edge, in
x on the north and south edges and in y on the west and east edges, and give
the first and last pin centre of each group. The table is the output of
``checks/pin_map.py`` on the routed DEF of run route-4, and
``python3 checks/pin_map.py build/mau/final.def`` regenerates it for a new
layout.

.. table:: Signal pins by edge (run route-4)

   ======= ================================== ====== ======== ===================
   Edge    Ports                              Pins   Layer    Position (um)
   ======= ================================== ====== ======== ===================
   North   ``tp0_*``                          450    M5       3.564 to 169.884
   North   ``tp1_*``                          450    M5       356.508 to 522.828
   North   ``scan_in``, ``scan_out`` [7:0]    16     M5       173.628 to 189.564
   North   ``scan_in``, ``scan_out`` [15:8]   16     M5       327.756 to 352.764
   South   ``tp2_*``                          450    M5       3.564 to 169.884
   South   ``tp3_*``                          450    M5       356.508 to 522.828
   South   ``scan_in``, ``scan_out`` [23:16]  16     M5       173.628 to 189.564
   South   ``scan_in``, ``scan_out`` [31:24]  16     M5       327.756 to 352.764
   South   ``scan_in``, ``scan_out`` [39:32]  16     M5       224.844 to 258.732
   West    ``l2_*``                           305    M4, M6   170.556 to 180.444
   East    ``ring_in_*``, ``ring_out_*``      98     M4       171.468 to 180.060
   East    ``core_clk``, ``ring_clk``         2      M4       171.228 to 171.372
   East    ``core_rst_n``, ``ring_rst_n``     2      M4       171.132 to 171.276
   East    ``scan_en``, ``test_mode``         2      M4       170.940 to 171.036
   ======= ================================== ====== ======== ===================

That makes 932 signal pins on the north edge, 948 on the south, 305 on the
west and 104 on the east, 2,289 in all. Each texture processor's 450 pins
are its lookup port (``lkp_valid``, ``lkp_data``, ``lkp_ready``) and its
fetch port (``fch_valid``, ``fch_data``, ``fch_ready``) for four lanes. The
west and east pins stand in the mouths of the channels, whose span in y is
170.424 to 180.576 um.

In run route-4 each TP pin stands on the die edge straight over its
partition's pin, and the 1,800 nets between them have no buffer (Floorplan
document, section 4.5). The chip's driver therefore sees the partition's
input pin, and its receiver is driven from the partition's output pin.
Inside the partition of run budget-4 every port buffer is placed beside its
pin. Every other signal pin of the die is joined to a cell of the top in
route-4, so the ring pins no longer run straight to ``u_tp1`` and from
``u_tp3``. The buffers of the scan inputs and outputs are placed beside
their pins and held there, and the cells at the other ports are placed with
the rest of the top's cells.

The supply pins are the ends of the M7, M8 and M9 straps at the die's
edges. In run route-4 VDD has 97 M7 and 48 M9 strap ends on each of the
north and south edges and 32 M8 ends on each of the west and east edges.
VSS has the same but 49 M9 ends on each edge.

3 Port budgets
==============

The budgets at the die's pins are the specification's. Each is the share of
the period spent outside the die, and it counts from the mean arrival of its
clock at the block's port registers, at each corner. The chip's registers at
the other end are thus timed as if their clock arrived at that mean, which
section 4.2 gives. The minimum delays are 0 ps, so each clocked
port keeps its hold check.

.. list-table:: Budgets at the die's pins (ps)
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - func
     - shift
   * - ``tpN_lkp_valid``, ``tpN_lkp_data``, ``tpN_fch_ready``
     - N, S
     - core
     - 300 in
     - 3000 in
   * - ``tpN_lkp_ready``, ``tpN_fch_valid``, ``tpN_fch_data``
     - N, S
     - core
     - 267 out
     - 3000 out
   * - ``l2_req_credit``, ``l2_fill_valid``, ``l2_fill_tag``, ``l2_fill_data``
     - W
     - core
     - 366.7 in
     - 3000 in
   * - ``l2_req_valid``, ``l2_req_addr``, ``l2_req_tag``, ``l2_fill_credit``
     - W
     - core
     - 366.7 out
     - 3000 out
   * - ``ring_in_valid``, ``ring_in_data``
     - E
     - ring
     - 2000 in
     - 3000 in
   * - ``ring_out_valid``, ``ring_out_data``
     - E
     - ring
     - 2000 out
     - 3000 out
   * - ``scan_in``, ``scan_out``, core chains
     - N, S
     - core
     - 300 in, 267 out
     - 3000 each way
   * - ``scan_in``, ``scan_out``, chains 7, 15, 23, 31 and 39
     - N, S
     - ring
     - 2000 each way
     - 3000 each way
   * - ``scan_en``, ``test_mode``
     - E
     - core
     - 300 in
     - 3000 in
   * - ``core_rst_n``, ``ring_rst_n``
     - E
     - none in func
     - asynchronous
     - 3000 in, on their own clock

TP0 and TP1 use the north edge and TP2 and TP3 the south edge. The L2 budget
is 55% of the core period. In func each reset pin reaches only its
synchronizer, within 666.7 ps and with no hold check. In shift the tester
drives the resets in step with the shift clock. Inputs are timed with a
``BUFx2_ASAP7_75t_L`` driver and outputs with a load of 5 fF. The
constraint files are described in the Constraints document, section 3.

Behind the TP pins the partition keeps 360 ps in and 325 ps out, with a
minimum of -20 ps each way. The Constraints document, section 4.1, derives
them from the top's budgets, the wire and a port buffer between the die's
pin and the partition's pin, the derates on the top's share of the clock
tree (41 ps at SS and -26 ps at FF) and the 4 ps allowed for the balance
between the levels. As built, with no port buffer, these terms come to
347 ps in, 314 ps out and -29 ps of hold. The straight wire has no cell
to delay and the partition keeps 20 ps of the 29 ps, so the top's ECO
balances the partitions' clock pins at FF, where that hold binds (Floorplan
document, section 4.6). The top of run release-4 met setup at SS by
12.1 ps and hold at FF by 3.3 ps, the latter on ``tp3_lkp_valid[1]``. The
current top (run eco-7g) meets setup at SS by 1.1 ps and hold at FF by
1.8 ps (run signoff-top-7). Its worst setup endpoint is ``u_tp3``'s
scan input behind the top's port buffer, whose sum carries the buffer
(Constraints document, section 4.1).

4 Clocks
========

4.1 Entry points
----------------

Both clocks enter on the east edge, in the mouth of the east channel, as
listed below.

.. table:: Clock pins

   ============ ======= ====================== =================== ========== ===========================
   Clock        Layer   Pin centre (um)        func                shift      Relation
   ============ ======= ====================== =================== ========== ===========================
   ``core_clk`` M4      526.350, 171.228       666.7 ps (1.5 GHz)  10 ns      shared with the L2 fabric
   ``ring_clk`` M4      526.350, 171.372       4.0 ns (250 MHz)    10 ns      asynchronous to
                                                                              ``core_clk``
   ============ ======= ====================== =================== ========== ===========================

Both clocks carry 20 ps of setup and 8 ps of hold uncertainty. Setup is
timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% derates. At the
top, the core tree feeds the top's registers, the banks and the four
partitions' clock pins. Once it is built, each partition's clock pin is
delayed until the mean arrival at the partition's registers (the pin's
arrival plus the partition's mean latency from its timing views) lies
within 4 ps of the mean arrival at the top's registers at SS (Floorplan
document, section 4.6). In run route-4 the four copies stood 27.0, 21.6,
18.1 and 12.9 ps ahead before this step and 2.6, -0.8, 0.4 and -3.0 ps ahead
after it, with one buffer in front of each pin. On the extracted wires of
the routed top the ECO stage balances the copies again at FF, where the
straight lookup inputs' hold binds, by swapping buffers of the partitions'
own branch to SLVT twins: in run bal-b the buffer that feeds ``u_tp2`` and
``u_tp3`` was swapped, and the copies ended -0.8 to 3.0 ps late at FF and
4.5 to 13.5 ps early at SS against the top's registers. The ring tree reaches each
partition's ring node and is not balanced in this way. Within a partition
each clock has a tree from the partition's pin.

4.2 Insertion delay
-------------------

The clock arrivals of the current layout are listed below, in ps from the
pin in the second column. The rows of run flat-4 give the late arrival at
the registers on each partition's boundary paths, on both sides of the
boundary. Each is a mean over one partition's registers, and the table gives
the range of these means over the four partitions. The rows of run budget-4
give the partition's own mean latency over all its registers, midway between
early and late, from its timing views.

.. table:: Clock arrival by corner (ps)

   ============ ============= =========================== ============== ============ ============== ===============
   Clock        From          Registers                   SS             TT           FF             Run
   ============ ============= =========================== ============== ============ ============== ===============
   ``core_clk`` die pin       outside each partition, on  608.3 to 612.8 not          364.5 to 368.8 flat-4
                              its boundary paths (329)                   measured
   ``core_clk`` die pin       inside each partition, on   612.8 to 619.8 not          370.1 to 377.6 flat-4
                              its boundary paths (3,749)                 measured
   ``ring_clk`` die pin       outside each partition, on  410.5 to 412.5 not          252.6 to 253.0 flat-4
                              its ring paths (50 to 186)                 measured
   ``ring_clk`` die pin       inside each partition, on   409.6 to 411.4 not          252.3 to 253.0 flat-4
                              its ring paths (136)                       measured
   ``core_clk`` partition pin all the partition's         266.1          198.0          159.0          budget-4
                              registers
   ``ring_clk`` partition pin all the partition's         155.1          116.5          94.4           budget-4
                              registers
   ============ ============= =========================== ============== ============ ============== ===============

Each clock's budgets count from one mean arrival a corner, that of the top's
port registers. The chip's registers on the TP, L2 and ring paths must see
the clock at that arrival, or the difference is taken from the budgets. In
the ECO stage's timing report of run route-4 the input ports' external
delays start at 611.7 ps on the core clock and 418.7 ps on the ring clock at
SS, and at 325.0 ps on the core clock at FF. Behind the TP and ring pins,
which have no register at the top, the partitions' registers see the core
clock at 612.8 to 619.8 ps and the ring clock at 409.6 to 411.4 ps at SS
(run flat-4). The flat timing session measures only SS and FF, so these
registers have no TT figure.

The sign-off clock check on bal-b (run release-4) passed on all 9,151
clock pins of the top. Its mean arrival at the top's port registers is
581.6 ps on the core clock and 401.5 ps on the ring clock at SS, 437.9 and
303.2 ps at TT, and 354.7 and 244.7 ps at FF; the worst port register lies
11.8 ps (SS), 14.0 ps (TT) and 15.1 ps (FF) from the core clock's mean,
against 33.3 ps, and the worst clock pin slew is 58.6 ps at TT against
60 ps. On the current top (run signoff-top-7) the check passes on all
9,295 clock pins. The mean arrival at the top's port registers is 660.9 ps
on the core clock and 334.1 ps on the ring clock at SS, 494.1 and 254.4 ps
at TT, and 397.1 and 207.6 ps at FF; the worst port register lies 7.9 ps
(SS), 7.1 ps (TT) and 6.7 ps (FF) from the core clock's mean, and the worst
clock pin slew is 56.3 ps at TT, at the L2 port fence's registers (64.2 ps
on layout-6). On release-4
the check's clock skew figure was 40.4 ps. Across the levels, the worst
register pair at a partition's boundary differs by 20.0 to 27.9 ps on
the core clock and 5.4 to 10.4 ps on the ring clock at SS, and by 13.3 to
17.5 ps and 8.4 to 11.3 ps at FF, within the
30 ps allowed (run checks-7g);
on release-4 these were 14.8 to 19.3 ps and 9.5 to 10.8 ps at SS.
On route-4 (runs signoff-top-4 and figures-4) these figures were within
0.4 ps of the above at the top's registers and 13.8 to 20.0 ps across the
levels; the ECO's balance moved the clocks of ``u_tp2`` and ``u_tp3``
3.7 ps earlier at FF and 10.4 ps at SS (Floorplan document, section 4.6).

4.3 Ring clock and ring
-----------------------

The register ring at the die's pins is summarized below.

.. table:: Register ring at the die's pins

   ============================ ============================================================================
   Item                         Value
   ============================ ============================================================================
   Clock                        ``ring_clk``, 250 MHz, asynchronous to ``core_clk``
   Word                         48 bits with a valid, no ready
   Entry                        ``ring_in_*``, through the top's buffers to ``u_tp1``
   Exit                         ``ring_out_*``, from ``u_tp3``'s output register through the top's buffers
   Node order                   TP1, TP0, TP2, TP3
   Delay, pin to pin            4 ring cycles, one a node
   Budget at the die's pins     2000 ps each way
   Partition's ring budget      2200 ps each way, 200 ps left for the wire
   ============================ ============================================================================

A word that enters in ring cycle *t* leaves in cycle *t* + 4, a bubble
included. The hop field of a request counts the nodes that it still has to
pass, so hop 0 is taken by TP1, hop 1 by TP0, hop 2 by TP2 and hop 3 by TP3.
The node puts its response in the same slot. A request with a hop of 4 or
more leaves with its hop reduced by 4, and no node has acted on it.

The ring master outside the die must repeat a request that is answered
REFUSED. A node refuses a WRITE or FLUSH that arrives 1 or 2 ring cycles
after one that it accepted, and it refuses all requests while its
partition's core domain is in reset. Words on the ring are lost in a ring
reset, so the master repeats any request whose response did not return. The
word format, the registers and the crossing rules are given in the
Interface Specification, sections 6.1 to 6.5.

5 Resets
========

5.1 Lengths and timing
----------------------

Both resets are active low and asynchronous at the die's pins. Each passes a
two-flop synchronizer in the reset's clock and then three register stages of
equal depth to every unit, so all units of a domain leave reset in the same
cycle. The flip-flops have synchronous resets. The resets are listed below.

.. table:: Resets

   ============== ============ ====================== ================= ===================
   Reset          Clock        Minimum low            Pin to logic      With ``test_mode``
   ============== ============ ====================== ================= ===================
   ``core_rst_n`` ``core_clk`` 32 core cycles         5 core edges      3 edges
   ``ring_rst_n`` ``ring_clk`` 8 ring cycles          5 ring edges      3 edges
   ============== ============ ====================== ================= ===================

The lengths assume that both clocks run at their functional rates while
either reset is low, because the core reset's length includes three ring
cycles for the ring side of each node to see it, and the ring reset's length
includes three core cycles (Interface Specification, section 3.1). After a
release, the first edge at which the logic acts is edge 6, counting as edge 1
the first edge that samples the pin's new level.

5.2 One domain alone
--------------------

A reset of one domain leaves the other running. What the chip sees and what
it must do are listed below. The full rules are in the Interface
Specification, sections 3.3, 3.4 and 9.

.. table:: Reset of one domain alone

   ============== ================================================ ================================================
   Reset          At the die's pins                                Chip's part
   ============== ================================================ ================================================
   ``core_rst_n`` ``lkp_ready`` and every ``fch_valid`` low, and   The L2 fabric is reset by the same pin. It drops
                  lookups and fetches in flight dropped without a  its fills in flight, restarts its credit counts,
                  fetch. ``l2_req_valid`` and ``l2_fill_credit``   and returns its first request credit no earlier
                  low, and arriving fills discarded. Descriptors,  than the cycle that ends with edge 6 after the
                  counters and STATUS cleared. Ring nodes answer   pin rises. The block then pulses
                  REFUSED, and ring words keep passing.            ``l2_fill_credit`` 4 times. Software writes the
                                                                   descriptors again.
   ``ring_rst_n`` ``ring_out_valid`` low, ``ring_in`` ignored and  The ring master repeats the requests whose
                  words on the ring lost. Lookups, fetches,        responses were lost. A descriptor write under
                  descriptors and counters go on unchanged.        way was performed once or not at all.
   ============== ================================================ ================================================

``lkp_ready`` rises no earlier than the first cycle after the core reset
ends, and a lookup accepted in that cycle is served in full. A ring word
presented in the first ring cycle after the ring reset ends is served. After
each core reset the banks clear their tags in 64 cycles, during which
lookups that miss in L0 complete later than usual.

The top testbench's runs ``resets`` and ``core_reset_l2`` apply each reset
alone and together, in mid-traffic and at its minimum length, with an access
in the first cycle after. Both passed on the RTL (Top verification,
section 6). On the routed netlists of run route-4 only the latency and
sustained workload runs have been made (latency-net-4 and sustained-net-4),
so the reset runs have no gate-level result on this layout.

6 Test mode
===========

Test mode is entered with ``test_mode`` high. It makes every clock gate
transparent and hands each reset pin to the logic in place of its
synchronizer, so the tester controls the resets directly. ``scan_en`` high
selects the scan path of every flip-flop. Scan shift runs with both inputs
high and both clocks at 10 ns (100 MHz). The tester gives the two clocks no
defined phase, and each chain shifts on the clock of its domain. The ports
then have 3000 ps each way (section 3).

The 40 chains are listed below. The lengths and parities come from tracing
the routed netlists of run route-3 with the trace step of ``make
scan-shift-mau``, and the trace has not been repeated on route-4. "Same"
means that ``scan_out`` returns ``scan_in``, and "inverted" its complement,
since the scan path inverts at every flop.

.. table:: Scan chains at the die's pins

   ================ ========== ============ ========= ========= ===============================
   Chains           Flops of   Clock        Flops     Output    Pins
   ================ ========== ============ ========= ========= ===============================
   8k to 8k + 3     ``u_tpk``  ``core_clk`` 1,890     same      north for k = 0, 1, south for
                                                                k = 2, 3, at the spine's corner
                                                                beside ``u_tpk``
   8k + 4 to 8k + 6 ``u_tpk``  ``core_clk`` 1,891     inverted  as above
   8k + 7           ``u_tpk``  ``ring_clk`` 211       inverted  as above
   32 to 35         top        ``core_clk`` 1,298     same      south, 224.844 to 258.732 um
   36 to 38         top        ``core_clk`` 1,299     inverted  as above
   39               top        ``ring_clk`` 14        same      as above
   ================ ========== ============ ========= ========= ===============================

The die of run route-3 holds 62,879 scan flip-flops, 13,444 in each
partition and 9,103 in the top. The longest chain has 1,891 flops, so one
load takes 18.91 us at 100 MHz.

The shift simulation through all chains and its fault test are described
in the Scan document, section 5. Its recorded results are on the routed
netlists of run route-1, and the simulation was not repeated on those of
route-3 or route-4. Capture and test patterns are not simulated. In run
release-4 the top's shift mode met setup at every corner and hold by
3.3 ps at FF on ``tp3_lkp_valid[1]``, the same path as in func.

7 Power
=======

7.1 Grid and bumps
------------------

The top's upper grid is listed below. Widths and pitches are in um. The M7
straps cross every partition and take vias to its M6 supply pins.

.. table:: Upper supply grid of the top

   ======= ============ ======= ======= =========================================
   Layer   Use          Width   Pitch   Straps of each net
   ======= ============ ======= ======= =========================================
   M7      straps       0.544   5.4     97, vertical, stopped at the keep-out
   M8      mesh         1.6     10.8    32, horizontal, over the whole die
   M9      mesh, bumps  1.6     10.8    48 VDD and 49 VSS, vertical
   M8      twins        1.6     10.8    32, each 2.7 um north of a mesh strap
   M9      twins        1.6     10.8    48 VDD and 49 VSS, each 2.7 um east of a
                                        mesh strap
   ======= ============ ======= ======= =========================================

The twins are added after routing (run mesh-1): every strap of the mesh has
one of its net beside it, 1.1 um from the other net's strap, joined by the
mesh's via arrays to the M7 straps below and the straps across. Bumps feed
only the mesh's straps in the IR analysis; a pad that also lands on a
twin only adds to that feed.

Each rail's pads stand on a square grid of 50 um with 16 um pads, the VSS
grid offset by half a pitch in both directions, and a pad is placed only
where it lies wholly on the die. A pad feeds each M9 strap of its net under
it, at three points 3.2 um apart along the strap. The floorplan writes these
feed points in the form of the IR analysis' sources, and they are committed
as ``signoff/mau_bumps.toml``, which ``make bumps-check`` compares with the
floorplan's. Those of run route-4 are listed below.

.. table:: Bump feed points (run route-4)

   ====== ========================================== ============ ============= ===========
   Rail   Pad centres (um)                           Pads         M9 straps fed Feed points
   ====== ========================================== ============ ============= ===========
   VDD    x = 25 + 50i, y = 25 + 50j, i < 10, j < 7  70 (10 x 7)  91            273
   VSS    x = 50 + 50i, y = 50 + 50j, i < 10, j < 6  60 (10 x 6)  78            234
   ====== ========================================== ============ ============= ===========

Every pad feeds at least one strap. The VDD column at x = 525 um and the
VSS row at y = 350 um are not placed, because their pads would overhang the
die's east and north edges.

7.2 Current and IR drop
-----------------------

The static drop limit of 3% a rail is shared between the levels, because
their drops add. The top takes 2.5%, since it carries every partition's
current from the bumps, and the partition 0.5% (Block specification,
section 6.3). At the IR analysis' supply of 0.70 V these are 17.5 mV and
3.5 mV, 21.0 mV in all.

The figures measured so far are listed below, each row with the run that
made it. Power is the sign-off command's, on the testbench's ``workload``
run at TT, with the memories' power from their Liberty models, so power and
IR drop are estimates. The current a rail is the power over 0.70 V. The
rows of signoff-tp-7b, flat-ir-7 and signoff-top-7 are on the current
layout (eco-7g), and the others on earlier layouts.

.. table:: Power, current and IR drop

   ==================== ========== ============ ========= ========= ======== =============== ==========================
   Level                Power (mW) Current a    Drop VDD  Drop VSS  Limit    Run             Feed and conditions
                                   rail (mA)
   ==================== ========== ============ ========= ========= ======== =============== ==========================
   ``mau_tp``, each     95.6       137          0.495%    0.451%    0.5%     signoff-tp-7b   its 31 M6 supply pins a
                                                                                             net
   Die, flat            582.8      833          2.36%     2.23%     3%       flat-ir-7       eco-7g, every cell in
                                                (16.5 mV) (15.6 mV)                          place, fed at the bump
                                                                                             feed points; worst at
                                                                                             lane 0's park buffers of
                                                                                             ``u_tp3`` and ``u_tp0``,
                                                                                             the top's cells 1.88% and
                                                                                             1.92%
   ``mau``, with the    582.8      833          2.72%     3.16%     2.5%     signoff-top-7   the sign-off's figure: each
   partitions                                   (19.1 mV) (22.1 mV)                          partition at one node
                                                                                             (section 7.3)
   ``mau_tp``, each     95.3       136          0.495%    within    0.5%     signoff-tp-6    layout-6
                                                          0.5%
   Die, flat            581.5      831          1.88%     1.91%     3%       flat-ir-6       layout-6; the top's cells
                                                (13.2 mV) (13.4 mV)                          worst at the tag memories
                                                                                             of banks 2 and 3
   ``mau_tp``, each     95.0       136          within    within    0.5%     signoff-tp-4    its 31 M6 supply pins a
                                                0.5%      0.5%                               net
   Die, flat            579.3      828          1.87%     1.90%     3%       flat-ir-2       mesh-1's layouts, every
                                                (13.1 mV) (13.3 mV)                          cell in place, fed at the
                                                                                             bump feed points
   ``mau``'s own cells  579.2      827          1.88%     1.90%     2.5%     signoff-top-5   mesh-1's top in the
   (top's share)                                (13.1 mV) (13.3 mV)                          sign-off's analysis; worst
                                                                                             at the tag memories of
                                                                                             banks 2 and 3
   ``mau``, with the    579.2      827          2.71%     3.14%     2.5%     signoff-top-5   the sign-off's figure: each
   partitions                                   (19.0 mV) (22.0 mV)                          partition at one node,
                                                                                             joined to the middles of
                                                                                             its M6 pins (section 7.3)
   ``mau``, with the    579.2      827          3.98%     4.62%     2.5%     release-4       the whole die, the
   partitions                                   (27.9 mV) (32.3 mV)                          partitions at their own
                                                                                             runs' power, fed at the
                                                                                             bump feed points; worst
                                                                                             at ``u_tp2``'s supply
                                                                                             pins
   ``mau_tp``, each     94.8       135          0.495%    0.461%    0.5%     signoff-tp-3    its 31 M6 supply pins a
                                                                                             net
   ``mau``              198.8      284          8.66%     8.46%     2.5%     top-checks-3    top cells and memories,
                                                                                             partitions at 0 mW, fed
                                                                                             at 96 VDD and 98 VSS M9
                                                                                             strap ends on the north
                                                                                             and south edges
   ``mau``              not        not          2.53%     not       2.5%     ir-4            route-3's layout, top
                        recorded   recorded     (17.7 mV) measured                           cells and memories,
                                                                                             partitions at 0 W, fed
                                                                                             at the VDD bump feed
                                                                                             points
   Die, sum             578.0      826          not       not       3%       top-checks-3,   sum of the top and four
                                                measured  measured           signoff-tp-3    partitions
   ==================== ========== ============ ========= ========= ======== =============== ==========================

Run top-checks-3 fed each rail only at the strap ends on the north and
south edges, and its power report gives each partition 0 mW, so the
partitions' current is missing from its drop. It took each tag way
(``fakeram7_64x28``) at 4.16 mW from its Liberty model, against the
specification's 0.4 mW for IR analysis, and the worst drop lies at the tag
ways of banks 3 and 4. Run ir-4 fed the same layout at the bumps instead.
Its drop on VDD is local, worst at the tag way of ``gen_bank[2]``, and
stands 0.2 mV over the top's share before the partitions' current is added.
Its VSS analysis stopped on 13 feed points of the former VSS row at
y = 350 um, which lay off the die, so VSS has no figure there. Neither top
figure therefore describes the supply as the chip will feed it. The grid was
sized on the placement estimates of the Floorplan document, section 5.3.
With the partitions' current in (signoff-top-4), the worst drop moves from
the tag ways to the partitions' nodes, which section 7.3 explains. The
twins of the M8 and M9 straps (run mesh-1) took the top's own cells from
2.54% and 2.71% (release-4) to 1.88% and 1.90% (signoff-top-5).

7.3 The partitions in the top's analysis
----------------------------------------

The top's sign-off analysis takes each partition as one instance and
draws its power at one node, joined to the middle of each of its supply
pins. Those pins are the partition's M6 straps, 171.7 um long, so the
partition's current runs along its own straps to their middle, where no
cell draws it, and the top's figure at the partitions counts that path.
The project's own check, ``make flat-ir``, solves the die flat with the
same solver: each partition's cells and supply wires in their four places,
each cell at the power of its level's sign-off run. It judges the top's
cells against the top's 2.5% and the partitions' cells against the die's
3%. The chip's integration should take the flat figures for the die and
the top's figures at its own cells for the top's share.

The block's 3% counts from the bump feed points, which the analysis holds at
the nominal supply. The chip must provide every pad of both grids and hold
each at the nominal supply, since the chip's drop from the package to the
bumps is not part of the block's 3%.

8 Keep-out
==========

The keep-out is reserved for the shader engine's hot-spot thermal sensor
and its analog lead. Its position on this die is listed below.

.. table:: Keep-out

   ============================ ===============================================
   Item                         Value
   ============================ ===============================================
   Centre                       210.557, 193.050 um (40% across, 55% up)
   Square and halo              30 x 30 um, with 4 um on each side
   Extent with the halo         191.557, 174.050 to 229.557, 212.050 um
   Inside                       no cell, macro, pin, tap or row, and no M1 to M7
                                shape, held by a hard placement blockage and
                                obstructions on M1 to M7
   Crossing it                  the M8 and M9 mesh straps of both nets
   Pads over it                 the VSS pad at 200, 200 um, and part of the VDD
                                pad at 225, 175 um
   ============================ ===============================================

The floorplan check of run figures-4 found 0 instances, 0 pins and 0 routed
shapes inside it, with the blockages in place. The block reserves no way on
M1 to M7 for the sensor's lead outside the keep-out. The west pair of
partitions ends at x = 172.584 um, 18.973 um west of the keep-out, and that
corridor carries the L2 port's wires round it.

9 Hand-off views
================

``make handoff`` writes the views of both levels into
``build/handoff/LEVEL`` with their checksums. The views there were last
written from run route-3 in the default build folder. CI's ``handoff`` step
built them from budget-4 and bal-b in a clean clone (run ci-8), and from
budget-4 and mesh-1 (run ci-11), and they were not kept. The views are
listed below.

.. table:: Hand-off views

   ======================= =========================================================
   File                    Content
   ======================= =========================================================
   ``LEVEL.gds``           layout, the top with the partition's GDS merged
   ``LEVEL.lef``           abstract with pins and obstructions
   ``LEVEL_slow.lib``      timing view at SS, on the level's written parasitics
   ``LEVEL_typical.lib``   timing view at TT, as above
   ``LEVEL_fast.lib``      timing view at FF, as above
   ``LEVEL.v``             routed netlist
   ``LEVEL.spef``          parasitics of the routed layout
   ``LEVEL_func.sdc``      constraints of the functional mode
   ``LEVEL_shift.sdc``     constraints of the scan shift mode
   ``SHA256SUMS``          checksums of the nine views
   ======================= =========================================================

The kit has no layout for its memories, so both GDS files hold each memory
(``fakeram7_256x256`` and ``fakeram7_64x28`` at the top,
``fakeram7_64x256`` and ``fakeregfile_64x64`` in the partition) as an empty
cell of its own name, as the stock flow does, and the sign-off takes each
as a black box at its LEF pins (run drc-7). The chip's GDS assembly puts
the memories' layouts into those cells.

The SDC files source the sign-off command's ``sdc.tcl`` for the mean clock
arrival, so that file must be present where they are read. The memories have
a typical timing view only and carry a 10% derate at each corner, so the
timing figures of paths through them are estimates.

10 Open items
=============

The open items of ``signoff/pending`` are listed below with their figures.
Each of them keeps the design from sign-off.

.. table:: Open items

   ========================================= ================================================== ===============
   Item                                      Figure                                             Run
   ========================================= ================================================== ===============
   ``mau:electrical:port_buffers``           the 1,800 TP ports join the partitions' pins with  signoff-top-7
                                             no buffer
   ``mau:ir``                                a tool item: the sign-off's figure lies at the     signoff-top-7,
                                             partitions' single nodes (section 7.3); the flat   flat-ir-7
                                             die stands in (``make flat-ir``)
   ``floorplan_check/mau/...``               the top starts at 47.4% utilization against the    checks-7g
                                             specification's 64%, and is placed at 53.9%
   ``mau:goals:die_area_um2``                the die is 184,764 um2 against the goal of 170,256 outline-a1 to
                                             um2                                                outline-a3
   ========================================= ================================================== ===============

The partition's whole run on the current layout (signoff-tp-7b) gives
SIGNOFF PASS. The top's whole run (signoff-top-7) gives SIGNOFF OPEN: 26
checks pass, slack, clocks, drc, lvs, mutants and levels among them, and it
is open on ir, electrical and goals, each on its row above.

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
top layout, run route-3 of the run table, with the partition of run route-2,
which route-3 uses unchanged. The design is not signed off, and its open
items are listed in section 10.

2 Outline and pins
==================

2.1 Outline
-----------

The outline of run route-3 is listed below, from the top's layout settings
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

The partitions are placed as listed below. Lower-left corners are those of
the placed instances in the routed DEF of run route-3.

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
``python3 checks/pin_map.py build/mau/final.def`` on the layout of run
route-3, and the same command regenerates it for a new layout.

.. table:: Signal pins by edge (run route-3)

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

In run route-3 each TP pin stands on the die edge straight over its
partition's pin, and the net between them has no buffer (Floorplan document,
section 4.5). The chip's driver therefore sees the partition's input pin,
and its receiver is driven from the partition's output pin. The ring pins run straight to
``u_tp1`` and from ``u_tp3`` in the same way.

The supply pins are the ends of the M7, M8 and M9 straps at the die's
edges. VDD has 97 M7 and 48 M9 strap ends on each of the north and south
edges and 32 M8 ends on each of the west and east edges. VSS has the same
but 49 M9 ends on each edge.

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

With these budgets the layout still misses setup at SS on the TP lookup
inputs (section 10). The top's 300 ps and the partition's 340 ps leave
nothing for the derates on the clock tree, which these paths span from the
die's clock pin to the partition's registers.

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
partitions' clock pins, and it is balanced against the clock latency of the
partition's timing view. The ring tree reaches each partition's ring node.
Within a partition each clock has a tree from the partition's pin.

4.2 Insertion delay
-------------------

The clock arrivals measured so far are listed below, in ps from the pin in
the second column. Each figure is the mean over the registers named, and at
the die's pins it is the arrival that the budgets of section 3 count from.
The shift mode gave the same figures as func in both sign-off runs.

.. table:: Clock arrival by corner (ps)

   ============ ============= =========================== ============== ============ ============== ===============
   Clock        From          Registers                   SS             TT           FF             Run
   ============ ============= =========================== ============== ============ ============== ===============
   ``core_clk`` die pin       top's port registers (319)  645.3          485.1        393.2          top-checks-3
   ``ring_clk`` die pin       top's port registers (2)    343.7          261.2        212.3          top-checks-3
   ``core_clk`` die pin       each partition's registers  640.0 to 668.4 not yet      386.7 to 407.8 figures-3
                              on its boundary paths                      measured
   ``ring_clk`` die pin       each partition's registers  347.9 to 348.3 not yet      213.6 to 215.6 figures-3
                              on its boundary paths                      measured
   ``core_clk`` partition pin partition's port registers  275.1          206.0          166.1          signoff-tp-3
                              (4,638)
   ``ring_clk`` partition pin partition's port registers  106.8          78.7           62.4           signoff-tp-3
                              (136)
   ============ ============= =========================== ============== ============ ============== ===============

Each clock's budgets count from one mean arrival a corner, that of the
top's port registers in the first two rows. The chip's registers on the
TP, L2 and ring paths must see the clock at that arrival, or the difference
is taken from the budgets. Behind the TP and ring pins, which have no
register at the top, the partitions' registers see the core clock from 5 ps
before to 23 ps after that mean at SS, and the ring clock about 4 ps after
it. The flat timing session measures only SS and FF, so the
partitions' registers have no TT figure yet.

The top's tree was measured in run top-checks-3 with 34.4 ps of skew,
16.4 ps among the core port registers at SS against 33.3 ps allowed, and a
clock pin slew of 59.5 ps at TT against 60 ps. Across the levels, the core
clock pairs at ``u_tp0`` and ``u_tp1`` still exceed 30 ps (section 10).

4.3 Ring clock and ring
-----------------------

The register ring at the die's pins is summarized below.

.. table:: Register ring at the die's pins

   ============================ ===================================================
   Item                         Value
   ============================ ===================================================
   Clock                        ``ring_clk``, 250 MHz, asynchronous to ``core_clk``
   Word                         48 bits with a valid, no ready
   Entry                        ``ring_in_*``, straight to ``u_tp1``
   Exit                         ``ring_out_*``, from ``u_tp3``'s output register
   Node order                   TP1, TP0, TP2, TP3
   Delay, pin to pin            4 ring cycles, one a node
   Budget at the die's pins     2000 ps each way
   Partition's ring budget      2200 ps each way, 200 ps left for the wire
   ============================ ===================================================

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
section 6). No gate-level run has been made on the routed top of run
route-3.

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
scan-shift-mau``. "Same" means that ``scan_out`` returns ``scan_in``, and
"inverted" its complement, since the scan path inverts at every flop.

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

The die holds 62,879 scan flip-flops, 13,444 in each partition and 9,103 in
the top. The longest chain has 1,891 flops, so one load takes
18.91 us at 100 MHz.

The shift simulation through all chains and its fault test are described
in the Scan document, section 5. Its recorded results are on the routed
netlists of run route-1, and the simulation was not repeated on those of
run route-3 for these tables. Capture and test patterns are not
simulated. The partition's shift-mode timing passed in its whole run
(signoff-tp-3), and the top's has not been judged by sign-off on route-3.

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
   ======= ============ ======= ======= =========================================

Each rail's pads stand on a square grid of 50 um with 16 um pads, the VSS
grid offset by half a pitch in both directions. A pad feeds each M9 strap of
its net that lies wholly under it, at three points 3.2 um apart along the
strap. The floorplan writes these feed points to ``build/mau/bumps.toml`` in
the form of the IR analysis' sources. Those of run route-3 are listed below.

.. table:: Bump feed points (run route-3)

   ====== ================================= ============== ============= ===========
   Rail   Pad centres (um)                  Pads with feed M9 straps fed Feed points
   ====== ================================= ============== ============= ===========
   VDD    x = 25 + 50i, y = 25 + 50j        70 (10 x 7)    91            273
   VSS    x = 50 + 50i, y = 50 + 50j        70 (10 x 7)    91            273
   ====== ================================= ============== ============= ===========

The VDD column at x = 525 um has no strap wholly under its pads and gets no
feed. The top row of VSS pads is centred at y = 350 um, 1 um inside the
north edge, so those pads overhang the die by 7 um, and 13 of their feed
points (y = 353.2 um) lie outside the die and off the straps. This row is
not yet listed in ``signoff/pending``.

7.2 Current and IR drop
-----------------------

The static drop limit of 3% a rail is shared between the levels, because
their drops add. The top takes 2.5%, since it carries every partition's
current from the bumps, and the partition 0.5% (Block specification,
section 6.3). At the IR analysis' supply of 0.70 V these are 17.5 mV and
3.5 mV, 21.0 mV in all.

The latest figures are listed below. Power is the sign-off command's, on
the testbench's ``workload`` run at TT, with the memories' power from their
Liberty models, so power and IR drop are estimates. The current a rail is
the power over 0.70 V. These figures are being measured again, and each row
names the run that made it.

.. table:: Power, current and IR drop

   ==================== ========== ============ ========= ========= ======== =============== ==========================
   Level                Power (mW) Current a    Drop VDD  Drop VSS  Limit    Run             Feed and conditions
                                   rail (mA)
   ==================== ========== ============ ========= ========= ======== =============== ==========================
   ``mau_tp``, each     94.8       135          0.495%    0.461%    0.5%     signoff-tp-3    its 31 M6 supply pins a
                                                                                             net
   ``mau``              198.8      284          8.66%     8.46%     2.5%     top-checks-3    top cells and memories,
                                                                                             partitions at 0 mW, fed
                                                                                             at 96 VDD and 98 VSS M9
                                                                                             strap ends on the north
                                                                                             and south edges
   Die, sum             578.0      826          not       not       3%       top-checks-3,   sum of the top and four
                                                measured  measured           signoff-tp-3    partitions
   ==================== ========== ============ ========= ========= ======== =============== ==========================

The top's run fed each rail only at the strap ends on the north and south
edges, and its power report gives each partition 0 mW, so the partitions'
current is missing from its drop. It took each tag way (``fakeram7_64x28``)
at 4.16 mW from its Liberty model, against the specification's 0.4 mW for
IR analysis, and the worst drop lies at the tag ways of banks 3 and 4. The
top's figure therefore does not yet describe the supply as the chip will
feed it. The grid was sized on the placement estimates of the Floorplan
document, section 5.3.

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

The floorplan check of run figures-3 found 0 instances, 0 pins and 0 routed
shapes inside it, with the blockages in place. The block reserves no way on
M1 to M7 for the sensor's lead outside the keep-out. The west pair of
partitions ends at x = 172.584 um, 18.973 um west of the keep-out, and that
corridor carries the L2 port's wires round it.

9 Hand-off views
================

``make handoff`` writes the views of both levels into
``build/handoff/LEVEL`` with their checksums. The current views are those of
run route-3 and are listed below.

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

The SDC files source the sign-off command's ``sdc.tcl`` for the mean clock
arrival, so that file must be present where they are read. The memories have
a typical timing view only and carry a 10% derate at each corner, so the
timing figures of paths through them are estimates.

10 Open items
=============

The open items of ``signoff/pending`` are listed below with their figures.
Each of them keeps the design from sign-off.

.. table:: Open items

   ==================== ================================================================ ===============
   Item                 Figure                                                           Run
   ==================== ================================================================ ===============
   ``mau:slack``        setup misses by 39.9 ps at SS (TNS -6,333 ps) on the TP lookup   route-3
                        inputs that run from the die's pins straight into the            (ECO stage's
                        partitions, and hold is met                                      extraction)
   ``flat_timing``      flat timing of the whole die misses setup by 36.8 ps at SS       flat-3
                        (``tp0_lkp_valid[2]`` into ``u_tp0``) and hold by 12.6 ps at FF
   ``figures``          the core clock skew across the levels exceeds 30 ps at           figures-3
                        ``u_tp0`` (50.8 ps SS, 36.4 ps FF) and ``u_tp1`` (32.4 ps SS)
   ``mau:ir``           static drop of 8.66% on VDD and 8.46% on VSS against 2.5%,       route-3
                        worst at the tag ways of banks 3 and 4 (about x 282 um,          (top-checks-3)
                        y 128 um), where the cells' rails stand 55 mV down as well
   ``mau:electrical``   8 pins over the slew limit at SS (worst 0.345 ns against         route-3
                        0.32 ns), and 1,800 TP ports that join the partitions' pins      (top-checks-3)
                        with no buffer, by the floorplan's choice
   ``mau:drc``          1,020 M4.S.2 and 60 M4.W.5 markers at the middle bank column's   signoff-top-1
                        pins. The router has reported 0 violations since run route-2,
                        and the deck has not been run again.
   ``mau:levels``       the partition's whole run passed (SIGNOFF PASS) but in a folder  signoff-tp-3
                        of its own, which the top's levels check does not read
   ``floorplan_check``  the top starts at 47.3% utilization against the                  route-2
                        specification's 64%, since at 64% the spine's rows overfilled    (floorplan
                        and the top did not route                                        check)
   ==================== ================================================================ ===============

No whole sign-off run of the top has been made on run route-3, so its design
rule deck, LVS, gate-level runs and equivalence have not been judged on that
layout. Equivalence with the RTL is proved for the synthesized netlists
only, because the proof on the routed netlists ended inconclusive.

..
   ===========================================================================
   closure_3.rst : flat timing's reference, lane 0's park buffer, top ECO
   ===========================================================================

##############################################################
Flat timing's reference, lane 0's park buffer and the top ECO
##############################################################

The runs below start from commit 2c05c2c, whose layouts are budget-4 and
route-4 (release-2). Flat-4b changed the flat timing script, which the flow
keeps. Park-a to park-d were committed (618c74c) and built by ``make
signoff`` from a clean clone (release-3, section 6); the top failed the
sign-off's clock slew check there, and the three commits were reverted, so
the flow builds budget-4 and route-4 again. Each trial is the committed flow with the changes
named, built through make in a folder of its own, with the partition at 8
threads and the top at 7 as pinned; where only the top's ECO changed, that
stage ran alone on the trial's routed database. The ECO figures are the
router's own timer on the written SPEF (setup at SS, hold at FF); sign-off
figures are ``signoff run --only slack,electrical`` on the trial's files.
From park-c on, the ECO's report reads the constraints again after the
repair, with the extracted wires in, so its hold figure counts from another
register than those of park-a and park-b.

.. table:: Runs

   ========== ============================================ =============== =============== ============== ============
   Run        Change                                       Partition       Top ECO         Top sign-off   Flat timing
                                                           setup / hold    setup / hold    setup / hold   setup / hold
                                                           (ps)            (ps)            (ps)           (ps)
   ========== ============================================ =============== =============== ============== ============
   route-4    none (release-2's layouts)                   +4.6 / +6.2     +0.36 / -1.98   +5.6 / -0.9    -2.3 / +4.1
                                                           (sign-off)                                     (flat-4)
   flat-4b    flat timing reads the SPEF before the SDC    as route-4      as route-4      as route-4     +0.36 /
                                                                                                          +2.43
   hold-c     the top's balance aims the partitions 5 ps   as route-4      not timed (did  not run        not run
              ahead of its registers                                       not route)
   park-a     lane 0's park buffer faces west              +5.82 / +6.46   -3.03 / +3.01   not run        not run
                                                           (ECO); +8.3 /
                                                           +4.7 (sign-off)
   park-b     park-a, and 10 top ECO rounds in place of 6  as park-a       +0.95 / +3.00   +3.7 / -5.0    -16.5 /
                                                                                                          +1.52
   park-c     park-b, and the top's ECO repairs its L2     as park-a       +2.96 / -3.51   +7.4 / -4.9    +2.96 /
              pins and core scan outputs 25 ps tighter                                                    +1.55
   park-d     park-c with the margin on the outputs only   as park-a       +0.40 / -3.53   +0.3 / -5.2    +0.39 /
                                                                                                          +1.50
   hold-d     park-c, and a partition hold budget of       -18.75 / +6.36  not run         not run        not run
              -29 ps on ``lkp_valid``, ``lkp_data``        (ECO)
   ========== ============================================ =============== =============== ============== ============

1 Flat timing's reference (flat-4b)
===================================

The port budgets of both levels count from the register whose clock
arrives nearest the mean, which the sign-off command's ``at_mean_arrival``
picks from the timing at hand when the constraints are read. The flat
timing script read them before the parasitics, so the register was picked
from wires with no load. On route-4 it was
``u_tp0/g_lane[0].u_lane.r_line[19]``, whose clock arrives at 539.0 ps at
SS; with the parasitics read first it is
``u_tp0/g_lane[0].u_lane.u_fetch_issuer.skid_data[17]``, at 541.7 ps. The
setup miss of 2.3 ps at ``l2_req_addr[17]`` then reads +0.4 ps, the worst
setup slack +0.36 ps and the worst hold slack +2.43 ps (``tp3_lkp_valid[1]``
into ``u_tp3``), where flat-4 read +4.1 ps. Port skew across the levels is
unchanged, 13.8 to 20.0 ps. The check now reads the parasitics first.

The figures target with the committed script on the same layouts, rebuilt
by make to budget-4's and route-4's DEFs (run figures-4b), misses one of
its 39 figures, the partition memory of section 3:

.. code-block:: text

   mau_tp     macro orientation          1 of 8                         0                FAIL
   mau        flat setup slack slow      0.4 ps                         0 ps             PASS
   mau        flat hold slack fast       2.4 ps                         0 ps             PASS
   mau/u_tp3  port skew core_clk slow    20.0 ps                        30 ps            PASS
   39 figures, 1 missed

The flow's own stages read the constraints before the parasitics too (clock
tree, route and ECO). Read on route-4's top at FF with the SPEF first, the
reference moves and the router's timer reads hold at ``tp3_lkp_valid[1]``
as -2.9 ps against -2.0 ps; in the partition, hold at the lookup inputs
reads +8.7 ps against +7.2 ps. The stages were left as they are.

The two hold buffers on ``l2_req_addr[17]`` came from the clock tree
stage's repair on placement estimates. On route-4 that output has 74.2 ps
of hold slack at FF at the top and 57.3 ps flat, so neither buffer is
needed there; they were left in place.

2 The top's balance ahead of its registers (hold-c)
===================================================

Route-4's top misses hold at FF on ``tp3_lkp_valid[1]``, whose wire reaches
the partition's pin with no top cell. The router's timer reads ``u_tp3``'s clock pin at
203.4 ps at FF against 195.4 to 200.3 ps at the other three copies (the
sign-off, 210.1 ps). Hold-c aimed the
balance of the partitions' clock pins 5 ps ahead of the top's registers,
with moves that may also speed a pin up. At the clock tree stage the four
copies then stood 0.4 to 2.5 ps ahead of that aim, within the tolerance,
and no driver was resized; the route stage's global route left an overflow
of 7,557 (197 in route-4) around (248.5, 133.4) um and detailed routing
stopped at 48,069 violations after three calls. The trial was not taken.

3 Lane 0's park buffer (park-a to park-d)
=========================================

Figures-4 found ``g_lane[0].u_park.u_buffer.u_regfile`` with 232 cells of
its nets behind it and 158 in front. It stands flush with the east edge of
lane 0's L0 copy and faced the pair's channel to the east, while the strip
of 24.9 um between it and the core's west edge held most of its logic.
Park-a turns it to face that strip (R0), as lanes 1 and 2 face the open
middle. The routed partition's eight memories then all face their logic
(figures floorplan check, macro orientation 0 of 8), and the partition's
own sign-off of slack and electrical passes at +8.3 ps setup and +4.7 ps
hold.

The top, placed again around the new views, ended its ECO short of its
target after 6 rounds at -3.03 ps (a path inside ``gen_bank[4]``'s table).
With 10 rounds (park-b) it ended at +0.95 ps, and the sign-off read setup
+3.7 ps, one pin past the slew limit (``rebuffer7004/A``, 0.360 ns at SS,
against 23 pins in route-4) and hold -5.0 ps at FF on ``tp0_lkp_valid[2]``,
10 endpoints, all lookup inputs that reach the partitions with no top cell.
Flat timing missed setup by 16.5 ps on ``scan_out[36]``: timed at the top
alone, the budget's reference register is ``gen_bank[4]``'s and gives the
path 35.2 ps of reconvergence credit and +8.9 ps; flat, it is
``u_tp0``'s, with 18.5 ps of credit.

Park-c repaired the top's paths at the L2 pins and the core scan outputs
to budgets 25 ps tighter in the ECO (Constraints document, section 3). Flat
timing passed at +2.96 and +1.55 ps, but the sign-off's hold misses at FF
rose from 10 endpoints to 54, among them L2 fill data registers such as
``u_l2.fill_data_port[244]`` (-3.1 ps), whose clock arrived 60 ps after
the reference with a slew of 67 ps at its pin. That points to the repair
having delayed those clocks for the tighter input budget; the trees of
park-b and park-c were not compared. Park-d keeps the margin on the
outputs alone. Its ECO ended at +0.40 ps setup with one pin past the slew
limit, flat timing passed at +0.39 and +1.50 ps, and the sign-off read
setup +0.27 ps, hold -5.2 ps at FF on ``tp0_lkp_valid[2]`` with 12
endpoints (the five worst are lookup inputs of ``u_tp0``, ``u_tp1`` and
``u_tp2``), and the one slew pin, ``rebuffer7004/A`` at 0.358 ns at SS: it
ends a two-pin net of 145 um, from ``rebuffer7002`` at (232, 262) um to
(232, 117) um through the spine, which the ECO's limit repair left. Park-d
is the flow of commit 618c74c, and the release run of section 6 built it
again to the same DEFs.

4 Partition hold budget on the lookup inputs (hold-d)
=====================================================

The lookup inputs' hold in context is the partition's. Hold-d widened the
partition's hold budget on ``lkp_valid`` and ``lkp_data`` from -20 to -29
ps, the need that the Constraints document derives, on park-c. The
partition's ECO ended 18.75 ps short of setup (TNS -455.9 ps), as budget-1
did at -30 ps, and the trial was stopped before the top. With hold-a,
hold-b and hold-c, this is the fourth attempt on the top's hold at the
lookup inputs.

5 Design rule markers at the top (drc-6)
========================================

The markers of release-2's top deck (``signoff run``, 382 windows) were read
against the layout's GDS:

- M4.S.2, 1,020 markers: each lies between a signal pin of a
  ``fakeram7_256x256`` (a 24 nm M4 square at the memory's edge) and that
  memory's own supply pin, an M4 strap that begins 48 nm from the edge on
  the same track (x 259.764 to 259.788 um at ``gen_bank`` line memories, for
  example). Both shapes come from the kit's abstract of the memory, which
  the GDS draws since the memory has no layout; the top's wire ends on the
  signal pin and adds nothing to the gap. The partition's memories have
  36 nm pins with their straps 60 nm away, and show no marker.
- M4.W.5, 60 markers: of the 484 marker edges that the windows hold, 66
  lie on M4 that is narrower than 44 nm in the layout's GDS as well: 46 on
  memory pins 36 nm wide with no wire on them, 14 on shapes 24 nm wide. At the
  other 418 the GDS has the pad joined to a wire: at (248.893, 135.804) um
  the window holds the ``VIA34`` pad of ``net13708`` but not the M4 wire
  from 248.901 to 249.240 um, nor the ``VIA45`` at its other end, and the
  kit's own deck on a clip of the layout's GDS there finds no M4.W.5.

No change to the layout was made for either rule.

6 Whole sign-off of park-d (release-3)
======================================

``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record`` ran on a clean
clone of commit 618c74c in 106.4 minutes. It built the partition of park-a
(routed DEF md5 ae7ec480) and the top of park-d (072e2568) again. The
partition ended SIGNOFF PASS with 28 checks (setup +8.3 ps, hold +4.7 ps,
95.06 mW, 88,645 placed cells, drop 0.50%). The top ended SIGNOFF FAIL:

.. code-block:: text

   SIGNOFF FAIL mau (not signed off): 23 passed; failed: clocks; open: ir, drc, slack, electrical, goals
   fail slew/func/TT: 71.979 ps (at most 60), u_l2.fill_data_port[15]$_DFF_P_/CLK; 48 of 9103 pins over
   fail hold/func/FF: -0.00523 ns (at least 0), tp0_lkp_valid[2] to u_tp0/lkp_valid[2]; 12 of 23677 endpoints miss
   fail slew/func/SS: 1 pins over; worst rebuffer7004/A 0.3584 ns (at most 0.32)
   fail drop/VSS: 4.622 % (at most 2.5), 32.4 mV at u_tp2 (86.724, 86.751)
   fail rule/M4.S.2: 986 of 'Min. horizontal spacing between M4 : 40nm'
   fail rule/M4.W.5: 60 of 'Min. horizontal width of M4 : 44nm'

The clock slew miss is new: the leaf buffer ``clkbuf_leaf_300_core_clk``
stands at (64, 176) um and drives 24 registers of the L2 fill data port at
x 2 to 7 um, through 21.1 fF of wire, and the router's timer reads 64.3 ps
at ``u_l2.fill_data_port[15]``'s clock pin at TT. Route-4 passes the same
check. The trials had run only the slack and electrical checks, whose slew
limit of 0.32 ns is the data pins'; the clock check's is 60 ps. The top setup of +0.27 ps and the lookup hold of
-5.2 ps were those of park-d. The project's checks were not read further,
since the layout was not taken, and the figures that ``--record`` wrote to
the clone's run table were not committed.

Park-d turned an open row (the memory's orientation in ``figures``) into a
pass and a failed check that is not listed (``clocks``), and made the hold
miss at the lookup inputs larger (0.9 to 5.2 ps), so the three commits were
reverted. A fix of the leaf's placement near the L2 port fence and a whole
sign-off run would take more than the time that was left.

7 Not run
=========

Whole sign-off runs on any trial but park-d, the full deck on a trial's
top, a reading of hold-c's congestion map, and the flow's stages with the
parasitics read before the constraints.

..
   ===========================================================================
   index.rst : table of the implementation runs
   ===========================================================================

####
Runs
####

1 Run table
===========

Every run that decided something is listed below, failed ones too. Slack is
at SS with 5% OCV and the specification's uncertainty, before clock-tree
synthesis (ideal clocks), in ps. "GR" figures are timed on global-route
parasitics. Overflow is the placer's last global-route figure, in gcell
edges short of tracks, and in tracks for place-top-fp-1. From route-tp-0 on,
slack after the clock tree is with propagated clocks, setup at SS and hold
at FF, and the DRC count is the router's.

.. table:: Runs

   ======================= ======== ============= ========== ============ ========== ========== ========== ================================
   Run                     Level    Stage reached WNS        TNS          Hold WNS   Overflow   DRC        Area (um2) or cells
   ======================= ======== ============= ========== ============ ========== ========== ========== ================================
   synth-tp-1              mau_tp   synthesis     +9 (est.)  0 (est.)     not run    n/a        n/a        76,008 cells, 17,498 um2
   synth-top-1             mau      synthesis     +4 (est.)  0 (est.)     not run    n/a        n/a        34,151 cells
   place-tp-1              mau_tp   placement     +27.1      0            not run    0          not run    70.0% placed utilization
                                                  GR +4.2    GR 0
   place-top-1             mau      placement     -71.8      -1,445       not run    840        not run    67.5% placed utilization
                                                  GR -594.8  GR -33,546
   place-top-fix-5         mau      placement     -6.5       -8           not run    448        not run    link stages added in RTL
                                                  GR -222.5  GR -7,405
   place-top-fp-1          mau      placement     +48.7      0            not run    179        not run    67.7% placed utilization;
                                                  GR -381.6  GR -15,761                                    west channel clear
   route-tp-0              mau_tp   GDS           +0.8       0            +10.0      0          0          first outline; whole sign-off
                                                                                                           run fails 5 checks
   route-top-0             mau      detailed      not timed  n/a          n/a        139        102,555    first outline, spine rows 89%
                                    route,                                                      after 2    full; stopped
                                    stopped                                                     passes
   route-1                 mau_tp   GDS           +5.2       0            +10.1      1          0          second outline, 70.2% placed
   route-1                 mau      GDS           -2.7       -6.5         -38.6      1          64         second outline, spine rows
                                                                                                           82.8% full
   signoff-top-1           mau      whole         met        0            -47.5 SS,  n/a        0 (its     fails crossings, gatesim,
                                    sign-off                              -40.7 FF              own check) electrical, slack (hold), ir
   signoff-tp-1            mau_tp   whole         +15.7      0            -111 shift n/a        0          fails slack (shift hold) and
                                    sign-off                              SS                               one port buffer
   flat-1                  both     flat timing   -53.3      -2,496       -39.1      n/a        n/a        route-1 netlists and SPEF
   signoff-tp-2            mau_tp   whole         +9.2       0            +8.4       n/a        0          25 pass; sdc (shift bound over
                                    sign-off                                                               the limit) and stale rows
   trial-a                 mau      GDS           -39.8      -367.4       -44.7      n/a        64         reset fix; L2 port over-padded
   trial-b                 mau      GDS           -61.2      -901.1       -9.7       n/a        64         fences released after the tree
   trial-c                 mau      placement     -113.7     -3,520       not run    n/a        not run    HB cells offered; stopped
   trial-d                 mau      detailed      not timed  n/a          n/a        6,428      56,005     fences released with ECO;
                                    route,                                                                 stopped
                                    stopped
   trial-e                 mau      ECO           -0.9       n/a          -80.5      n/a        0          fence kept at 36 um
   trial-f                 mau      ECO           +0.4       0            -12.9      n/a        0          fence of 60 um, hold buffers
                                                                                                           join it
   trial-g                 mau_tp   ECO           -10.1      -324.0       -37.1      n/a        0          60 ps hold budget; not kept
   route-2                 mau_tp   GDS, views    +2.3       0            +10.1      n/a        0          72.5% routed, 18.6% SLVT
   route-2                 mau      GDS, views    -13.4      -299.1       -13.5      0 (west    0          55.2% routed, 15.4% SLVT
                                                                                     channel)
   flat-2                  both     flat timing   -139.5     -5,380       -5.8       n/a        n/a        route-2; core clock 98 to 110 ps
                                                                                                           apart across the levels
   figures-2               both     figures       n/a        n/a          n/a        n/a        n/a        29 of 39 figures met
   latency-net-2           mau      netlist run   n/a        n/a          n/a        n/a        n/a        6 cycles, all 32 pairs
   signoff-tp-3            mau_tp   whole         met        0            met        n/a        0          SIGNOFF PASS, 28 checks
                                    sign-off                                                               (route-2 partition)
   top-checks-3            mau      crossings,    n/a        n/a          n/a        n/a        n/a        crossings, power, clocks pass;
                                    power,                                                                 ir 8.66%, 8 slew pins, 1,800
                                    clocks, ir,                                                            port buffers
                                    electrical
   route-3                 mau      GDS, views    -39.9      -6,333       +1.4       0 (west    0          views on written SPEF; 54.8%
                                                                                     channel)              routed, 16.2% SLVT
   flat-3                  both     flat timing   -36.8      -11,842      -12.6      n/a        n/a        route-3; skew 8 to 51 ps
   figures-3               both     figures       n/a        n/a          n/a        n/a        n/a        34 of 39 figures met
   latency-net-3           mau      netlist run   n/a        n/a          n/a        n/a        n/a        6 cycles, all 32 pairs
   drc-4                   mau      deck          n/a        n/a          n/a        n/a        1,054      route-3; 382 of 1,908 windows
   ir-4                    mau      IR check      n/a        n/a          n/a        n/a        n/a        route-3 fed at the bumps: 2.53%
   budget-1                mau_tp   GDS           -31.4      -1,987       +0.5       0          0          budgets 365/-30; routed
   budget-2                mau_tp   GDS           -9.1       -406         -48.8      0          0          stems kept from repair
   budget-3                mau_tp   GDS           -0.1       -0.1         +6.1       0          0          budgets 360/-20; signoff-tp-4a
                                                                                                           -2.3 ps on fch_ready
   budget-4                mau_tp   GDS           +1.4       0            +6.9       0          0          port buffers at pins;
                                                                                                           signoff-tp-4b +4.6/+6.2
   trial-h                 mau      route         +35.9      0            n/a        88         575        TP port buffers in two rows
                                                  (placed)                                                 (route-3 partition)
   trial-i                 mau      route,        n/a        n/a          n/a        5,799      13,980     partitions 0.192 um further in
                                    stopped
   route-4a                mau      route,        GR -299    GR -4,412    n/a        5,865      110,326    band and M8/M9 at 5.4 um
                                    stopped
   route-4b                mau      ECO, stopped  -135.9     -4,899       +1.6       n/a        0          scan_in[36] port buffer gone
   route-4c                mau      route         n/a        n/a          n/a        n/a        7,224      every port net kept; ECO
                                                                                                           refused the shorts
   trial-j, trial-k        mau      placement     GR -54.7,  n/a          n/a        n/a        n/a        grid and band apart
                                                  GR -187.9
   trial-l, trial-m        mau      route         n/a        n/a          n/a        5,536;     n/a; 0     port nets kept or free
                                                                                     n/a
   trial-n, trial-o        mau      ECO; route    +0.4; n/a  0; n/a       -2.0; n/a  n/a        0; 0       scan or other ports held
   route-4                 mau      GDS           +0.4       0            -2.0       n/a        0          trial-n through make, 7 threads
   signoff-top-4a          mau      sign-off      met        0            -0.9       n/a        n/a        macros, grid, routing, slack
                                    (part)
   flat-4                  both     flat timing   -2.3       n/a          +4.1       n/a        n/a        route-4; skew 14 to 20 ps
   figures-4               both     figures       n/a        n/a          n/a        n/a        n/a        37 of 39 figures met
   latency-net-4,          mau      netlist runs  n/a        n/a          n/a        n/a        n/a        6 cycles, all 32 pairs;
   sustained-net-4                                                                                         4.000 and 4.000 per clock
   outline-a1 to a3        mau      placement     GR -69.7   n/a          n/a        7,555;     n/a        dies of 170,2xx um2; none
                                                  to -382.7                          608; 390              routes
   signoff-tp-4a           mau_tp   sign-off      -2.3       -7.0         met        n/a        n/a        budget-3; slack, electrical;
                                    (part)                                                                 fch_ready port wire bare
   signoff-tp-4b           mau_tp   sign-off      +4.6       0            +6.2       n/a        n/a        budget-4; slack, electrical,
                                    (part)                                                                 clocks, sdc pass
   signoff-tp-4            mau_tp   sign-off      +4.6       0            +6.2       n/a        0          budget-4; SIGNOFF PASS, 28
                                                                                                           checks
   signoff-top-4           mau      sign-off      +5.6       0            -0.9       n/a        1,080      route-4; 23 checks pass, open:
                                                                                                           ir, drc, slack, electrical,
                                                                                                           goals
   ci-4                    both     CI, clean     +0.36 top  0            -1.98 top  n/a        0          commit 07ecfa1, 47.6 min; same
                                                                                                           figures as route-4; channel
                                                                                                           1 marker
   release-1               both     make signoff, +0.8 top   0            -0.7 top   n/a        1,044      commit 3edcb50, 117.6 min;
                                    clean clone                                                            partition PASS as
                                                                                                           signoff-tp-4; top FAIL
                                                                                                           (clocks), synthesized
                                                                                                           without the partition view
   release-tp-1            mau_tp   sign-off,     +4.6       0            +6.2       n/a        0          budget-4; SIGNOFF PASS, 29
                                    release bars                                                           checks
   release-top-1           mau      sign-off,     +5.6       0            -0.9       n/a        1,080      route-4; SIGNOFF FAIL, 25
                                    release bars                                                           pass; ir, drc, slack,
                                                                                                           electrical, goals fail
   drc-5                   mau      reading       n/a        n/a          n/a        n/a        1,080      signoff-top-4's markers at
                                                                                                           the memories' LEF shapes
   ci-5                    both     CI, clean     +0.36 top  0            -1.98 top  n/a        0          commit 2fea31b, 50.1 min; top
                                    clone                                                                  DEF as route-4's; channel
                                                                                                           1 marker; CI PASS
   release-2               both     make signoff, +5.6 top   0            -0.9 top   n/a        1,080      commit ebccb0d, 104.6 min;
                                    clean clone                                                            partition PASS, top OPEN (24
                                                                                                           pass; ir, drc, slack,
                                                                                                           electrical, goals); DEFs as
                                                                                                           budget-4 and route-4
   ci-6                    both     CI, clean     +0.36 top  0            -1.98 top  n/a        0          commit 59cf65f, 52.9 min; top
                                    clone                                                                  DEF as route-4's; CI PASS
   slew-a                  mau      ECO           +6.04      0            -2.37      n/a        0          route-4 with 20 % slew margin;
                                                                                                           28 pins past the slew limit
   slew-b                  mau      ECO           +1.22      0            -1.98      n/a        0          route-4 with 10 ECO rounds;
                                                                                                           25 pins past the slew limit
   slew-c                  mau      route,        +6.69      0            n/a        6,269      10,504     route-4 with a 100 um longest
                                    stopped       (route)                                                  wire at placement; ECO refused
   slew-d                  mau      ECO           -1.86      -3.2         +8.85      n/a        0          scan enable branches split at
                                                                                                           blocks; 35 pins past the limit
   hold-a                  both     ECO           -4.45 tp,  -16.0 tp     +6.76 tp,  n/a        0 top      partition hold budget -25 on
                                                  +0.92 top               +10.04 top                       lkp_* and fch_ready
   hold-b                  both     ECO           -2.83 tp,  -3.6 tp,     +7.01 tp,  n/a        0, 0       -25 on lkp_* only; partition
                                                  -34.72 top -2,171 top   -12.41 top                       tree 35 ps longer
   flat-4b                 both     flat timing   +0.36      0            +2.43      n/a        n/a        route-4; the SPEF read before
                                                                                                           the SDC
   figures-4b              both     figures       +0.4       n/a          +2.4       n/a        n/a        route-4; 38 of 39 figures met;
                                                                                                           macro orientation 1 of 8
   hold-c                  mau      route,        n/a        n/a          n/a        7,557      48,069     partitions balanced 5 ps ahead;
                                    stopped                                                                did not route
   park-a                  both     ECO           +5.82 tp,  0 tp,        +6.46 tp,  n/a        0, 0       lane 0's park buffer faces west;
                                                  -3.03 top  -9.7 top     +3.01 top                        top ECO 6 rounds
   park-b                  mau      ECO           +0.95      0            +3.00      n/a        0          10 ECO rounds; sign-off +3.7,
                                                                                                           -5.0; flat -16.5, +1.52
   park-c                  mau      ECO           +2.96      0            -3.51      n/a        0          L2 pins and scan outputs 25 ps
                                                                                                           tighter; sign-off hold misses
                                                                                                           at 54 ends; flat +2.96, +1.55
   park-d                  mau      ECO           +0.40      0            -3.53      n/a        0          margin on the outputs only;
                                                                                                           sign-off +0.27, -5.2; flat
                                                                                                           +0.39, +1.50; commit 618c74c
   hold-d                  mau_tp   ECO           -18.75     -455.9       +6.36      n/a        not read   park-c with a partition hold
                                                                                                           budget of -29 on lkp_*
   drc-6                   mau      reading       n/a        n/a          n/a        n/a        1,080      release-2's markers against
                                                                                                           the layout's GDS
   release-3               both     make signoff, +0.27 top  0            -5.2 top   n/a        1,046      commit 618c74c (park-d),
                                    clean clone                                                            106.4 min; partition PASS, top
                                                                                                           FAIL (clocks: 72.0 ps at TT);
                                                                                                           reverted
   ci-7                    both     CI, clean     +0.36 top  0            -1.98 top  n/a        0          commit 5d96a34, 53.5 min; DEFs
                                    clone                                                                  as budget-4 and route-4; flat
                                                                                                           +0.36, +2.43; CI PASS
   bal-a                   mau      ECO           +0.38      0            +0.76      n/a        0          partitions balanced at FF by
                                                                                                           SLVT swaps; sign-off +10.4,
                                                                                                           +3.7; flat -4.06, +5.33
   bal-b                   mau      ECO           +1.20      0            +0.83      n/a        0          bal-a with a 25 ps repair
                                                                                                           margin on the top's outputs;
                                                                                                           sign-off +12.1, +3.3; flat
                                                                                                           +1.20, +5.29
   release-4               both     make signoff, +12.1 top  0            +3.3 top   n/a        1,080      commit f384da7 (bal-b), 95.2
                                    clean clone                                                            min; partition PASS, top OPEN
                                                                                                           (25 pass; ir, drc,
                                                                                                           electrical, goals)
   ci-8                    both     CI, clean     +1.20 top  0            +0.83 top  n/a        0          commit f384da7, 43.3 min; DEFs
                                    clone                                                                  as budget-4 and bal-b; flat
                                                                                                           +1.20, +5.29; CI PASS
   release-top-2           mau      signoff       +12.1      0            +3.3       n/a        1,080      --release on release-4's top;
                                    --release                                                              26 pass; ir, drc, electrical,
                                                                                                           goals fail
   ci-9                    both     CI, clean     +1.20 top  0            +0.83 top  n/a        0          commit b01a6a0, 51.9 min; DEFs
                                    clone                                                                  as budget-4 and bal-b; flat
                                                                                                           +1.20, +5.29; CI PASS
   ci-10                   both     CI, clean     +1.20 top  0            +0.83 top  n/a        0          commit d51292c, 41.4 min; routed
                                    clone                                                                  checks of both levels side by
                                                                                                           side; DEFs and flat as ci-9
   ir-5                    mau      detailed      +10.43     n/a          not run    5,863      about      M8 and M9 at 5.4 um per net;
                                    route,        GR -72.4                                      60,000     route-stage repair added 17,242
                                    stopped                                                                buffers; stopped
   ir-6                    mau      IR only       n/a        n/a          n/a        n/a        n/a        release-4's top, partitions as
                                                                                                           one instance each: 3.94%,
                                                                                                           4.62% (sign-off's 3.98%,
                                                                                                           4.62%)
   flat-ir-1               both     IR only       n/a        n/a          n/a        n/a        n/a        release-4 flat: 2.86% VDD,
                                                                                                           2.72% VSS; top cells 2.56%,
                                                                                                           2.73%
   ir-7                    mau      IR only       n/a        n/a          n/a        n/a        n/a        M8 and M9 at 3.0 and 4.0 um,
                                                                                                           read only; break the deck's
                                                                                                           2 um width
   mesh-1                  mau      ECO           +0.77      0            +0.29      n/a        0          bal-b with twins of the M8
                                                                                                           and M9 straps; same netlist
   signoff-top-5           mau      whole         +11.8      0            +2.5       n/a        1,080      mesh-1's top, --record; 25
                                    sign-off                                                               pass; ir (tool item), drc,
                                                                                                           electrical, goals open
   flat-ir-2a              both     IR only       n/a        n/a          n/a        n/a        n/a        make flat-ir on mesh-1; stopped
                                                                                                           on VSS (no supply voltage set)
   flat-ir-2               both     IR only       n/a        n/a          n/a        n/a        n/a        make flat-ir on mesh-1: 1.87%
                                                                                                           VDD, 1.90% VSS; PASS
   flat-ir-fault           both     IR only       n/a        n/a          n/a        n/a        n/a        flat-ir-2 at three times the
                                                                                                           power: 5.62%, 5.71%; fails, as
                                                                                                           it must
   figures-5               both     figures       +0.77 flat 0            +5.25 flat n/a        n/a        mesh-1; 38 of 39 figures
   drc-7                   both     drc, lvs      n/a        n/a          n/a        n/a        0          mesh-1's GDS of both levels with
                                                                                                           the memories left empty; lvs
                                                                                                           passes at both levels
   ci-11                   both     CI, clean     +0.77 top  0            +0.29 top  n/a        0          commit 2756cec, 38.7 min; DEFs
                                    clone                                                                  as budget-4 and mesh-1; flat
                                                                                                           +0.77, +5.25; CI PASS
   ci-12                   both     CI, clean     +0.77 top  0            +0.29 top  n/a        0          commit 3abba26, 36.1 min; DEFs
                                    clone                                                                  as release-5; CI PASS
   release-5               both     make signoff, +11.8 top  0            +2.5 top   n/a        0          commit 119b518, 105.1 min;
                                    clean clone                                                            partition PASS (28), top OPEN
                                                                                                           (26 pass; ir tool item,
                                                                                                           electrical, goals); flat IR
                                                                                                           1.87%, 1.90%
   base-6                  both     route stage,  GR -17.1   GR -35.2     not run    0          not run    34d06bc again on a new machine;
                                    stopped       top                                                      partition DEF as release-5
   route-6                 both     detailed      GR -136.9  n/a          n/a        7,163      23,742     RTL 2c2d887; top not routed
                                    route         top                                (tracks)   top
   route-6a                mau      detailed      -35.7 (GR) n/a          n/a        5,630      112,546    setup repair without buffers;
                                    route,                                           (tracks)   first pass stopped
                                    stopped
   route-6a2               mau      detailed      -41.1 (GR) n/a          n/a        7,056      121,208    incremental route ahead of the
                                    route,                                           (tracks)   first pass repairs; stopped
                                    stopped
   route-6b                mau      detailed      -51.4 (GR) n/a          -20.4 (GR) 2          2,322      a quarter of the tracks kept
                                    route                                                                  back; stopped at the corner
   route-6c                mau      detailed      GR +0.50   0            n/a        n/a        0          no rows at the keep-out's
                                    route         placed                                                   south-east corner
   place-6                 mau      placement,    n/a        n/a          n/a        n/a        n/a        density cap between keep-out and
                                    stopped                                                                bank 3; DPL-9532
   route-6d                mau      detailed      not kept   n/a          n/a        n/a        1,893      partition of 3e6ffb3; stopped
                                    route,                                                                 in call 3
                                    stopped
   route-6e                mau      detailed      GR +12.44  0            n/a        n/a        0          both eastern corners and bank 3's
                                    route         placed                                                   pin edge without rows
   layout-6                both     GDS           +6.1 tp,   0 tp, -95.8  +6.3 tp,   0          0          commit f1ec408; DEFs b579f973
                                                  -24.4 top  top (ECO)    +4.3 top                         and the top's as route-6e
                                                  (ECO)                   (ECO)
   eco-6a                  mau      ECO           -24.4      n/a          +4.3       n/a        0          ten rounds; no gain
   eco-6b                  mau      ECO           -24.4      n/a          +4.3       n/a        0          a round routed for any gain; no
                                                                                                           gain
   vt-6                    mau      read only     -11.84     n/a          +5.51      n/a        n/a        13 cells to SLVT on paths within
                                                                                                           30 ps; not kept
   slack-top-6             mau      slack check   -3.8       -6.2         +2.1       n/a        n/a        layout-6's top; 4 endpoints
   items-6                 both     items         n/a        n/a          n/a        n/a        n/a        floorplan 47.4%, placed 54.0%;
                                                                                                           channel 3 markers
   elec-6                  mau      electrical    n/a        n/a          n/a        n/a        n/a        68 scan enable pins over 0.32 ns
                                                                                                           at SS, 1,800 ports unbuffered
   checks-6                both     project       -11.97     -55.75 flat  +5.20 flat n/a        n/a        latency 6, sustained 4.000;
                                    checks        flat                                                     flat setup open; figures 107 of
                                                                                                           110
   signoff-tp-6            mau_tp   whole         +6.1       0            +6.2       n/a        0          24 pass; four constraint checks
                                    sign-off                                                               timed out (audit over an hour)
   signoff-tp-6b           mau_tp   constraint    n/a        n/a          n/a        n/a        n/a        the four checks alone, patience 5;
                                                                                                           still running at this record
                                    checks
   flat-ir-6               both     IR only       n/a        n/a          n/a        n/a        n/a        make flat-ir on layout-6: 1.88%
                                                                                                           VDD, 1.91% VSS; PASS
   signoff-top-6           mau      whole         -3.8       -6.2         +2.1       n/a        0          SIGNOFF FAIL: 23 pass; open slack,
                                                                                                           electrical, ir, goals; fail
                                                                                                           clocks (TT slew), levels
                                    sign-off
   ci-13                   both     CI, clean     n/a        n/a          n/a        n/a        0          commit 2c05e48; stopped after 21
                                    clone,                                                                 steps (all PASS or OPEN) to free
                                    stopped                                                                memory for signoff-top-6
   arb-7                   mau      RTL compare   n/a        n/a          n/a        n/a        n/a        new arbiter against the old,
                                                                                                           400,000 cycles; same grant
   bench-7                 mau      top bench     n/a        n/a          n/a        n/a        n/a        16 of 16 items on c79c2a9;
                                                                                                           refused fails without the claim
   layout-7a               both     GDS           +10.0 tp,  0 tp, -6,413 +6.6 tp,   0          0          commit 0a81e17; partition DEF
                                                  -67.1 top  top (ECO)    +2.5 top                         20c1aaa6
                                                  (ECO)                   (ECO)
   slack-top-7a            mau      slack and     -54.0      -3,379       n/a        n/a        n/a        233 L2 inputs over-held; 56
                                    electrical                                                             pins over 0.32 ns
   eco-7b                  mau      ECO           -3.79      -3.8         +2.5       n/a        0          373 hold buffers bypassed on
                                                                                                           277 input paths
   slack-top-7b            mau      slack and     -1.5       -1.5         n/a        n/a        n/a        u_tp3's scan input; clock pin
                                    electrical                                                             slew 56.3 ps at TT
   route-7x                mau      GDS           -31.98     -1,139       +2.7       n/a        0          leaf buffers in the L2 fence;
                                                  (ECO)      (ECO)        (ECO)                            not kept
   eco-7c                  mau      ECO           -0.68      -0.7         +1.0       n/a        0          balance 2 ps late at FF; scan
                                                                                                           enable tree repaired last
   slack-top-7c            mau      slack and     +0.9       0            n/a        n/a        n/a        20 pins over 0.32 ns, on long
                                    electrical                                                             spine nets
   eco-7d                  mau      ECO           -307.05    -385.6       +1.1       n/a        0          long nets repaired to half the
                                                                                                           slew limit; not kept
   eco-7e                  mau      ECO           -199.46    -527.7       +1.1       n/a        0          long nets repaired to the limit;
                                                                                                           not kept
   eco-7f                  both     GDS           -0.68 top  -0.7 top     +1.0 top   0          0          ``make`` at e7b9c4e; DEFs
                                                  (ECO)      (ECO)        (ECO)                            20c1aaa6 and 47f812df
   signoff-tp-7            mau_tp   whole         +10.0      0            +6.6       n/a        0          every design check passes; FAIL
                                    sign-off                                                               on four stale rows and record
   signoff-tp-7b           mau_tp   whole         +10.0      0            +6.6       n/a        0          SIGNOFF PASS, 28 checks
                                    sign-off
   checks-7                both     project       +3.11 flat 0 flat       +3.12 flat n/a        n/a        latency 6, sustained 4.000;
                                    checks                                                                 figures 109 of 110 (flat setup
                                                                                                           row stale); channel 0 markers
   eco-7g                  both     GDS           -0.73 top  -0.7 top     +1.0 top   0          0          ``make`` at a46bd11; 21 repeaters;
                                                  (ECO)      (ECO)        (ECO)                            DEFs 20c1aaa6 and 92da1f1a
   slack-top-7g            mau      slack and     +1.1       0            +1.8       n/a        n/a        no pin over 0.32 ns; clock pin
                                    electrical                                                             slew 56.3 ps at TT
   signoff-top-7f          mau      whole         n/a        n/a          n/a        n/a        n/a        eco-7f's top; stopped for
                                    sign-off,                                                              eco-7g
                                    stopped
   checks-7g               both     project       +3.46 flat 0 flat       +3.21 flat n/a        n/a        latency 6, sustained 4.000;
                                    checks                                                                 figures 110 of 110; channel 0
                                                                                                           markers
   signoff-top-7           mau      whole         +1.1       0            +1.8       n/a        0          SIGNOFF OPEN: 26 pass; open ir
                                    sign-off                                                               (tool), electrical (TP ports),
                                                                                                           goals
   flat-ir-7               both     IR only       n/a        n/a          n/a        n/a        n/a        make flat-ir on eco-7g: 2.36%
                                                                                                           VDD, 2.23% VSS; PASS
   ci-14                   both     CI, clean     +3.46 flat 0 flat       +3.21 flat n/a        0          commit f2373bd; CI PASS in 40.2
                                    clone                                                                  min, eco-7g's DEFs again
   ======================= ======== ============= ========== ============ ========== ========== ========== ================================

The RTL was frozen from commit 1bb4787 on (route-2 to release-5). The bank
claim and the partition's repeat turns and flush restart rule changed it in
commits 2c2d887 and 3e6ffb3 (runs route-6 and later), and the arbiter's
order decoded from its registers in commit c79c2a9 (runs layout-7a and
later); the outline that 64% gives is stated in the README, section 5.

The estimates ("est.") are the synthesis tool's own, with wires by fan-out
and an ideal clock. The records of the runs are listed below.

.. table:: Run records

   ======================= ================================================================
   Run                     Record
   ======================= ================================================================
   synth-tp-1, place-tp-1  Partition first pass (section 2)
   place-top-1,            Top timing fix (its own record)
   place-top-fix-5
   place-top-fp-1          Top floorplan (its own record)
   route-tp-0,             First routing and whole sign-off runs (its own record)
   route-top-0, route-1,
   signoff-top-1,
   signoff-tp-1, flat-1
   signoff-tp-2, trial-a   Reset crossing, ECO stage and second routing (its own record)
   to trial-g, route-2,
   flat-2, figures-2,
   latency-net-2, route-3,
   flat-3, figures-3,
   latency-net-3,
   signoff-tp-3,
   top-checks-3
   drc-4, ir-4,            Port budgets, cross-level balance, supply and outline (its own
   budget-1 to budget-4,   record)
   trial-h to trial-o,
   route-4a to route-4,
   signoff-tp-4a,
   signoff-tp-4b,
   signoff-tp-4,
   signoff-top-4, ci-4,
   signoff-top-4a, flat-4,
   figures-4,
   latency-net-4,
   sustained-net-4,
   outline-a1 to a3
   slew-a to slew-d,       Trials on the top's hold miss and scan enable slew (its own
   hold-a, hold-b          record)
   flat-4b, figures-4b,    Flat timing's reference, lane 0's park buffer, the top ECO (its
   hold-c, park-a to       own record)
   park-d, hold-d, drc-6,
   release-3, ci-7
   bal-a, bal-b,           The partitions' clock balance at FF and the top's output margin
   release-4, ci-8,        (its own record)
   release-top-2, ci-9,
   ci-10, ir-5
   ir-6, flat-ir-1, ir-7,  The flat drop of the die and the upper mesh's twins (its own
   mesh-1, signoff-top-5,  record)
   flat-ir-2, figures-5,
   drc-7, ci-11,
   release-5, ci-12,
   flat-ir-2a,
   flat-ir-fault
   base-6, route-6 to      The bank claim and the top's route past the keep-out (its own
   route-6e, place-6,      record)
   layout-6, eco-6a,
   eco-6b, vt-6,
   slack-top-6, items-6,
   elec-6, checks-6,
   signoff-tp-6,
   signoff-tp-6b,
   flat-ir-6,
   signoff-top-6, ci-13
   arb-7, bench-7,         The arbiter's order and the top's closing ECO (its own record)
   layout-7a to eco-7f,
   slack-top-7a to
   slack-top-7c,
   route-7x,
   signoff-tp-7,
   signoff-tp-7b,
   checks-7, eco-7g,
   slack-top-7g,
   signoff-top-7f,
   checks-7g,
   signoff-top-7,
   flat-ir-7, ci-14
   release-1, release-2,   Release 1.0 (its own record)
   release-tp-1,
   release-top-1, drc-5,
   ci-5, ci-6
   ======================= ================================================================

2 Partition first pass
======================

The partition's first full synthesis gave 76,008 cells with ``LANES`` = 4,
17% over the plan's 65,000. The count is dominated by the four lanes
(about 9,400 cells each, half of it the address pipe), the four park lists
(3,700 each), the tag array (6,400), the ring node (6,600) and the miss
table (6,500). Three lanes would come near the plan but would miss the
specification's four lookups per clock and its 72 macros, so ``LANES`` stays
4 and the planned size is corrected to the measured figure.

The partition was then floorplanned at 64.4% (178.2 x 163.1 um), its scan
flops swapped and stitched into 7 core chains of about 1,890 flops and one
ring chain of 211, and placed. Placed timing met the period with 27.1 ps to
spare, 4.2 ps on global-route parasitics, with no overflow and 15.9% SLVT.
The worst path runs from the ring node's held write address to a descriptor
register, a crossing bounded by its maximum delay of one core period.

.. code-block:: text

   worst slack max 27.08
   tns max 0.00
   Startpoint: u_ring_node.hold_address[0][4]$_DFFE_PP_

The first placement's IR estimate at SS and 0.1 activity read 0.68%,
above the partition's 0.5% share. It is not a sign-off figure and is
carried to the power-grid work.

# ============================================================================
# settings.tcl : top outline, keep-out, layers and placement targets
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 3:2 outline. Both sides are whole sites and rows and land half a track
# pitch off the M4 and M5 grids, as the partition's do, so that the
# partitions' pins fall on the top's tracks in all four orientations.
set die_width         526.392
set die_height        351.000
set core_margin       2.160
set utilization       0.64
set max_utilization   80

# Partitions stand this far inside the die's corners, which leaves room for
# the top's pin and a straight wire to the partition's pin.
set block_margin      0.864
set max_channel       12.0

# Instance, orientation and corner of each partition.
set partitions        {
  u_tp0 R0   northwest
  u_tp1 MY   northeast
  u_tp2 MX   southwest
  u_tp3 R180 southeast
}

# Edge of each port group, by regular expression on the port name. The L2
# port stands in the west channel alone, on these layers, and each
# partition's scan ports beside its corner of the spine.
set pin_sides {
  {^tp[01]_}                              north
  {^tp[23]_}                              south
  {^l2_}                                  west
  {^(ring_|core_|scan_en$|test_mode$)}    east
  {^scan_(in|out)\[([0-9]|1[0-5])\]$}     north
  {^scan_(in|out)\[(1[6-9]|[23][0-9])\]$} south
}
set l2_pin_layers     {M4 M6}
set l2_fence_length   60.0

# Half side of the cell-free squares at the keep-out's eastern corners, and
# width of the cell-free strip along bank 3's pin edge (um)
set keepout_corner    10.0
set pin_edge_clearance 3.0

# Bands of the fill line's middle stage beside the keep-out: clearance
# from the keep-out and the corridor, depth, and the bits that go north.
set l2_middle_gap        6.0
set l2_middle_depth      14.0
set l2_middle_north_bits 128

# Thermal sensor keep-out: centre as shares of the die, side, halo.
set keepout_centre    {0.40 0.55}
set keepout_side      30.0
set keepout_halo      4.0

# Supply bumps: pitch of each rail's pads and the pad's side.
set bump_pitch        50.0
set bump_pad          16.0

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set min_signal_layer  M2
set max_signal_layer  M7
set min_clock_layer   M4
set keepout_layers    {M1 M2 M3 M4 M5 M6 M7}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density     0.70
set tap_distance      25
set macro_halo        2.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chain j runs from scan_in[j] to scan_out[j], its flops taken in bands
# of this height (um) across the layout.
set scan_core_chains  {32 33 34 35 36 37 38}
set scan_ring_chains  {39}
set scan_band         5.0

# ----------------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------------

# As in the partition: skew within what the port registers may have (ps),
# and a hold margin for the flat timing of the whole die.
set clock_root_buffer  BUFx12_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 24
set clock_max_skew     20
set hold_margin        10
set eco_rounds         6

# The L2 port fence is a strip 60 um long, and its leaf buffers stand
# outside it at its east end, up to 60 um from their far registers (64.2 ps
# of clock slew at TT against 60, run signoff-top-6). Clusters span at most
# 30 um, and the tree aims at 80 ps at the slow corner (56.3 ps at TT in
# run slack-top-7b).
set clock_cluster_diameter 30
set clock_sink_slew        80

# Input paths that miss setup on the extracted layout give up hold buffers
# down to this FF hold slack (ps) until their setup slack reaches the
# second figure. On the L2 inputs the flow's timer reads hold 7 ps better
# and setup 14 ps worse than the sign-off does.
set trim_hold_margin   12
set trim_setup_margin  5

# The scan enable and test mode trees are repaired last to this margin
# (percent) under the slew limit, since the sign-off reads their long nets
# up to 1.6 times slower than the flow's timer.
set case_slew_margin   50

# Routed nets of 40 um or more whose loads the timer reads over 280 ps get a
# repeater halfway to those loads.
set long_net_slew      280
set long_net_length    40
set long_net_cell      BUFx12f_ASAP7_75t_SL

# The ECO repairs the top's own die-port paths to the margin of this file
# (Constraints document, section 3), which the flat timing of the whole
# die takes from them.
set repair_margin_sdc  $::env(FLOW_DIR)/constraints/mau_func_margin.sdc

# The partitions' clock pins are delayed until the mean arrival at their
# registers lies within the tolerance (ps) of the top's, the budget's share
# for the balance (Constraints document, section 4.1).
set clock_blocks       {u_tp0 u_tp1 u_tp2 u_tp3}
set balance_clocks     {core_clk}
set balance_cells      {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
                        BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set balance_tolerance  4

# On the routed layout every copy is brought to arrive no more than 2 ps
# later than the top's registers at FF, where hold at the straight lookup
# inputs has little in hand, and no earlier than 17 ps ahead of them at
# SS, the setup headroom of the partition's input budget (Constraints
# document, section 4.1). Each SLVT swap gains about a third as much at FF
# as it costs at SS: brought to 0.1 ps late at FF, u_tp3 arrived 16.2 ps
# early at SS, its scan input behind the top's port buffer missed setup by
# 1.5 ps, and its lookup inputs kept 5.5 ps of hold (run slack-top-7b).
set balance_late_fast  2
set balance_early_slow 17

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Limits are repaired at placement only. On the global routes the repair
# buffered 14,333 nets that run over the partitions for their edges alone
# (25,343 buffers), which the spine's rows could not hold (5,755 sites short).
set route_repair_design 0

# A quarter of each signal layer's tracks is kept back from global routing.
# With none, the routes that pass the keep-out's south-east corner left over
# 2,000 violations after three detailed route calls (run route-6b).
set route_layer_adjustment 0.25

# Detailed route calls at most, each going on from the last one's wires
set detailed_route_calls 3

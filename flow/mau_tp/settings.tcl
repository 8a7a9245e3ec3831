# ============================================================================
# settings.tcl : partition outline, layers and placement targets
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Both sides are whole sites and rows, and land half a track pitch off the
# M4 and M5 grids, so that the mirrored copies keep every pin on a track.
set die_width         171.720
set die_height        169.560
set core_margin       2.160
set utilization       0.64
set max_utilization   80

# Edge of each port group in the N orientation, by regular expression on
# the port name: the lookup and fetch ports on the die edge, the rest on the
# spine side.
set pin_sides {
  {^(lkp_|fch_)}                                     north
  {^(miss_|rsp_|ntf_|ring_|core_|scan_|test_mode$)}  east
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set min_signal_layer  M2
set max_signal_layer  M6
set min_clock_layer   M4
set supply_pin_layer  M6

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
set scan_core_chains  {0 1 2 3 4 5 6}
set scan_ring_chains  {7}
set scan_band         5.0

# ----------------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------------

# Skew is held to what the port registers may have (ps). Hold keeps a margin
# for the flat timing of the whole die, which reads a block's hold a few ps
# worse than the block alone.
set clock_root_buffer  BUFx12_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 24
set clock_max_skew     20
set hold_margin        6
set eco_rounds         6

# No hardened block below this level
set clock_blocks       {}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Limits are repaired again on the global routes.
set route_repair_design 1

# Detailed route calls at most, each going on from the last one's wires
set detailed_route_calls 3

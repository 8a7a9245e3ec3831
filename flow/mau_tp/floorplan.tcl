# ============================================================================
# floorplan.tcl : partition outline, macros, pins and power grid
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/floorplan_procs.tcl
source $::env(FLOW_DIR)/mau_tp/settings.tcl

read_verilog $::env(NETLIST)
link_design mau_tp
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set core_right [expr {$die_width - $core_margin}]
set core_top   [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Every memory has its pins on its left edge. MY turns them to the east.
set l0_width    33.250
set l0_height   46.800
set park_width  8.360
set pin_channel 12.000
set back_gap    0.540

# The L0 copies stand on the south edge in two facing pairs (lanes 0 and 1,
# lanes 2 and 3), each pair's pins on a shared channel that opens north.
set l0_copies [instances_of fakeram7_64x256]
set row_y  $core_margin
set x0 $core_margin
set x1 [snap [expr {$x0 + $l0_width + $pin_channel}] 0.054]
set x2 [snap [expr {$x1 + $l0_width + $back_gap}] 0.054]
set x3 [snap [expr {$x2 + $l0_width + $pin_channel}] 0.054]
set l0_places [list [list $x0 MY] [list $x1 R0] [list $x2 MY] [list $x3 R0]]
foreach inst $l0_copies place $l0_places {
  lassign $place x orient
  place_macro -macro_name $inst -location [list $x $row_y] -orientation $orient
}

# Each park buffer stands on its lane's L0 copy. Lane 0's has its back to
# the west edge, and the others stand at their copy's east end or at the
# east channel, facing west, so that no lane's logic gathers behind a
# buffer.
set park_buffers [instances_of fakeregfile_64x64]
set park_y [snap [expr {$row_y + $l0_height + 2 * $macro_halo}] 2.16]
set flush_east [expr {$l0_width - $park_width}]
set park_places [list \
  [list $x0 MY] [list [snap [expr {$x1 + $flush_east}] 0.054] R0] \
  [list [snap [expr {$x2 + $flush_east}] 0.054] R0] [list $x3 R0]]
foreach inst $park_buffers place $park_places {
  lassign $place x orient
  place_macro -macro_name $inst -location [list $x $park_y] -orientation $orient
}

foreach inst [concat $l0_copies $park_buffers] {
  [[ord::get_db_block] findInst $inst] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins, lookup and fetch edge
# ----------------------------------------------------------------------------

# Lane i takes the i-th quarter of the north edge from the west, lookups in
# its west half and fetches in its east half. The two ready pins sit between
# lanes 1 and 2.
set lanes [llength [ports_matching lkp_valid*]]
set quarter [expr {($die_width - 2 * $core_margin) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set west [expr {$core_margin + $lane * $quarter + 0.5}]
  set middle [expr {$west + $quarter / 2 - 0.5}]
  set east [expr {$west + $quarter - 1.0}]
  set lookups [concat "lkp_valid\[$lane\]" [bits lkp_data [expr {54 * $lane}] [expr {54 * $lane + 53}]]]
  set fetches [concat "fch_valid\[$lane\]" [bits fch_data [expr {56 * $lane}] [expr {56 * $lane + 55}]]]
  place_edge_pins $lookups north M5 $west [expr {$middle - 0.25}]
  place_edge_pins $fetches north M5 [expr {$middle + 0.25}] $east
}
set centre [expr {$die_width / 2}]
place_edge_pins {lkp_ready fch_ready} north M5 [expr {$centre - 0.3}] [expr {$centre + 0.3}]

# ----------------------------------------------------------------------------
# Pins, spine edge
# ----------------------------------------------------------------------------

# From north to south: the core test pins, the miss port, the core clock
# and reset, the response port, and the ring ports with the ring chain at
# the south-east corner. That corner lies on the channel between the two
# partitions of a side in every orientation, so each ring hop is short. The
# response port's 271 pins spread over some 100 um, so its relay beside the
# partition, which gathers every bank's line, spreads as far.
set core_test [concat scan_en test_mode [bits scan_in 0 6] [bits scan_out 0 6]]
set miss_port [ports_matching miss_*]
set response  [concat [ports_matching rsp_*] [ports_matching ntf_*]]
set ring_port [concat ring_clk ring_rst_n [ports_matching ring_in_*] [ports_matching ring_out_*] \
                 "scan_in\[7\]" "scan_out\[7\]"]

place_edge_pins $core_test east M4 [expr {$core_top - 0.5}] [expr {$core_top - 4.0}]
place_edge_pins $miss_port east M4 [expr {$core_top - 5.0}] [expr {$core_top - 15.0}]
place_edge_pins {core_clk core_rst_n} east M4 [expr {$core_top - 16.0}] [expr {$core_top - 17.0}]
place_edge_pins $response east M4 [expr {$core_top - 18.0}] [expr {$core_margin + 14.0}]
place_edge_pins $ring_port east M4 [expr {$core_margin + 12.5}] [expr {$core_margin + 0.5}]

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 and M6 straps, supply pins on the M6 straps.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The memories' M4 supply bars take vias from the M5 straps that cross them.
define_pdn_grid -name memories -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
write_db $results/floorplan.odb
write_def $results/floorplan.def

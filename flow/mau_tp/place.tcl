# ============================================================================
# place.tcl : partition placement with scan chains stitched
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source $::env(FLOW_DIR)/mau_tp/settings.tcl

read_db $results/scan.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
hook place_start

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

# A quick wire-length placement gives the flops their places, then the chains
# are stitched along them and the cells placed afresh with the chains in.
global_placement -density $place_density
check_domains {core_clk ring_clk}
stitch_domain core_clk $scan_core_chains $scan_band
stitch_domain ring_clk $scan_ring_chains $scan_band

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

buffer_ports

# Setup repair would take some port buffers out again where the port's
# budget is short, and every switching port must keep one.
set port_buffers {}
foreach port [get_ports *] {
  set pins [get_pins -quiet -of_objects [get_nets -of_objects $port]]
  if {[llength $pins] == 1 && [string match BUF* [get_property [get_cells -of_objects $pins] ref_name]]} {
    set_dont_touch [get_nets -of_objects $port]
    lappend port_buffers [get_full_name [get_cells -of_objects $pins]] [get_full_name $port]
  }
}

# A kept port net gets no repair, so each port buffer is placed beside its
# pin and held there. Drawn to its loads, the fch_ready buffer stood 91 um
# from its pin, and the bare wire cost that port 28 ps (run budget-3).
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {cell port} $port_buffers {
  set inst [$block findInst $cell]
  set pin_box [[$block findBTerm $port] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
  $inst setLocation $x $y
}
detailed_placement
foreach {cell port} $port_buffers {
  [$block findInst $cell] setPlacementStatus FIRM
}
puts "port buffers: [expr {[llength $port_buffers] / 2}] held beside their pins"

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
hook place_repair

# Setup repair on the placed wires, clocks still ideal.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max > $results/place_timing.rpt
report_tns >> $results/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $results/place_timing.rpt
report_design_area >> $results/place_timing.rpt

# SLVT share of the level's cells, which must stay under 25%.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
}
set share [open $results/place_timing.rpt a]
puts $share [format "slvt share: %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $share

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# A global route after the results are saved tells whether the placement
# routes; its guides go no further.
file delete -force $results/place_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $results/place_congestion.rpt

# Timing again on the global routes, which know each wire's layer.
estimate_parasitics -global_routing
report_worst_slack -max > $results/place_timing_routed.rpt
report_tns >> $results/place_timing_routed.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $results/place_timing_routed.rpt

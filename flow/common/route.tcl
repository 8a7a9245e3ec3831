# ============================================================================
# route.tcl : global and detailed routing of a level
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

read_db $results/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
hook route_start

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------

# A route with overflow goes on to detailed routing, whose checker then
# reports what is left, so that every class of fault is seen.
file delete -force $results/route_congestion.rpt

# A level may keep a share of every signal layer's tracks back from global
# routing for what detailed routing loses to vias and pins.
if {[info exists route_layer_adjustment]} {
  set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $route_layer_adjustment
}
global_route -allow_congestion -congestion_report_file $results/route_congestion.rpt
estimate_parasitics -global_routing

# The incremental route starts ahead of the repairs, so that it reroutes
# every net that they change.
global_route -start_incremental
if {$route_repair_design} {
  repair_design
}
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
join_fences
detailed_placement
check_placement -verbose
global_route -end_incremental
hook route_global

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

# A further call goes on from the wires that the last one left, so the
# route is taken up again while violations remain, up to a set number of
# calls.
proc route_violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

set route_calls 0
while {1} {
  detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer
  incr route_calls
  set violations [route_violations $results/route_drc.rpt]
  puts "detailed route call $route_calls: $violations violations"
  if {$violations == 0 || $route_calls >= $detailed_route_calls} {
    break
  }
}
hook route_detailed

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The routed layout goes to the ECO stage, which extracts it, repairs what
# the route left, and adds the fill.
write_db $results/route.odb

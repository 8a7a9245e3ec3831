# ============================================================================
# route.tcl : routing, fill and extraction of a level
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
global_route -allow_congestion -congestion_report_file $results/route_congestion.rpt
estimate_parasitics -global_routing
if {$route_repair_design} {
  repair_design
}
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
hook route_global

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer
hook route_detailed

filler_placement $filler_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------

# Written before extraction, which would drop the router's patches.
write_db $results/route.odb
write_def $results/final.def
write_verilog $results/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef

set report $results/route_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_design_area >> $report

# ============================================================================
# eco.tcl : repair on the routed layout, fill and extraction
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

read_db $results/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Timing as routed, before any repair
proc timing_report {file} {
  report_worst_slack -max > $file
  report_tns >> $file
  report_worst_slack -min >> $file
  report_clock_skew >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_design_area >> $file
}

# The timer sees extracted wires only once they are written and read back.
# Timed on the estimates instead, the routed partition's tree read 187 ps of
# mean latency where the written parasitics give 286 ps.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/route.spef
read_spef $results/route.spef

# At a level with partitions, the constraints are read again with the
# extracted wires in, so that the budgets count from the register that the
# sign-off picks, and the partitions' clock pins are balanced at FF.
if {[llength $clock_blocks]} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  source $::env(FLOW_DIR)/common/balance_routed.tcl
}
timing_report $results/route_timing.rpt

# Hold buffers that input paths do not need
if {[info exists trim_hold_margin]} {
  source $::env(FLOW_DIR)/common/trim_hold.tcl
}

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Estimates at global route set the clock's arrivals apart from what the
# routed tree gives, so the last setup and hold misses are mended here on
# the extracted layout, and only the nets that change are routed again.
# A level may give the repair tighter budgets on some ports (its
# repair_margin_sdc, read over its constraints); the reports after it read
# the constraints alone again.
if {[info exists repair_margin_sdc]} {
  read_sdc $repair_margin_sdc
}
hook eco_repair
if {[info exists repair_margin_sdc]} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# Scan enable and test mode trees
if {[info exists case_slew_margin]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/case.spef
  read_spef $results/case.spef
  source $::env(FLOW_DIR)/common/case_nets.tcl
}

# Repeaters on long nets over the slew limit
if {[info exists long_net_slew]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/long.spef
  read_spef $results/long.spef
  source $::env(FLOW_DIR)/common/long_nets.tcl
}

# ----------------------------------------------------------------------------
# Fill and results
# ----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

# A level's supply mesh above its signal layers is completed here, once the
# routing is final (the top's, flow/mau/mesh.tcl).
set mesh $::env(FLOW_DIR)/$::env(LEVEL)/mesh.tcl
if {[file exists $mesh]} {
  source $mesh
}

# Written before extraction, which would drop the router's patches.
write_db $results/eco.odb
write_def $results/final.def
write_verilog $results/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
timing_report $results/eco_timing.rpt

# Each port's path to or from its first register, the partition's budgets
report_checks -from [all_inputs -no_clocks] -path_delay max -group_path_count 3 -fields {slew cap fanout} \
  -digits 1 >> $results/eco_timing.rpt
report_checks -to [all_outputs] -path_delay max -group_path_count 3 -fields {slew cap fanout} \
  -digits 1 >> $results/eco_timing.rpt

# ============================================================================
# cts.tcl : clock trees and timing repair of a level
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

read_db $results/place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# The platform's clock wire values are those of a thin layer. The trunks
# run on M5, so the tree is built for M5.
set_wire_rc -clock -layer M5
set clock_tree_options {}
if {[info exists clock_cluster_diameter]} {
  lappend clock_tree_options -sink_clustering_max_diameter $clock_cluster_diameter
}
hook cts_start

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size {*}$clock_tree_options
hook cts_tree

# Port budgets count from the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Partitions' registers against the top's
if {[llength $clock_blocks]} {
  source $::env(FLOW_DIR)/common/balance_blocks.tcl
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
hook cts_limits
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
join_fences
detailed_placement
check_placement -verbose
hook cts_repair

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report $results/cts_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_design_area >> $report

write_db $results/cts.odb

# ============================================================================
# flat_timing.tcl : timing of the whole die across both levels
# ============================================================================

# The top's routed netlist is linked with the partition's in its four
# places, and each copy takes the partition's own extracted parasitics.
# One corner a session, as each level's views were written.
source $::env(FLOW_DIR)/common/setup.tcl

read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier mau

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The partition's exceptions between its clocks hold inside each copy, and
# name clocks only, so they are taken over as they stand.
set constraints [open $::env(PARTITION_SDC)]
foreach line [split [read $constraints] \n] {
  if {[regexp {^set_(max_delay|false_path) .*-from \[get_clocks} $line]} {
    eval $line
  }
}
close $constraints

read_spef $::env(TOP_SPEF)
foreach partition {u_tp0 u_tp1 u_tp2 u_tp3} {
  read_spef -path $partition $::env(PARTITION_SPEF)
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $::env(REPORT)
set check [expr {$corner eq "fast" ? "min" : "max"}]
report_worst_slack -$check > $report
report_tns >> $report
report_checks -path_delay $check -group_path_count 10 -fields {slew cap} -digits 1 >> $report

# Paths that cross a partition's edge, which neither level times alone.
foreach partition {u_tp0 u_tp1 u_tp2 u_tp3} {
  set title [open $report a]
  puts $title "\n=== paths through the edge of $partition ===\n"
  close $title
  report_checks -path_delay $check -through [get_pins $partition/*] -group_path_count 3 \
    -fields {slew cap} -digits 1 >> $report
}

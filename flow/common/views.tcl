# ============================================================================
# views.tcl : abstract and timing view of a level
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
set level $::env(LEVEL)

read_db $results/$::env(VIEW_SOURCE).odb
file mkdir $results/views

# The port drivers would enter every arc of the view, and the level above
# adds its own, so the constraints are read without them.
set constraints [open $::env(SDC)]
set kept {}
foreach line [split [read $constraints] \n] {
  if {![string match *set_driving_cell* $line]} {
    lappend kept $line
  }
}
close $constraints
set view_sdc $results/views/${level}_$corner.sdc
set copy [open $view_sdc w]
puts $copy [join $kept \n]
close $copy

# A repaired source has its tree, so its ports count from the tree's mean
# arrival, and it is timed on the level's written parasitics. The router's
# own extraction in the session gave the partition's clock tree 187 ps of
# mean latency at SS where the SPEF and sign-off give 286 ps, and the top's
# tree was balanced to that.
if {$::env(VIEW_SOURCE) eq "eco"} {
  set ::clock_tree_built 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  read_spef $results/final.spef
} else {
  read_sdc $view_sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Mean latency at the level's registers, midway between early and late, to
# which the level above balances its tree.
if {$::env(VIEW_SOURCE) eq "eco"} {
  set latency [open $results/views/${level}_$corner.latency w]
  foreach clock {core_clk ring_clk} {
    puts $latency [format "%s %.1f" $clock [mean_clock_arrival $clock]]
  }
  close $latency
}

# One corner a session, so each view keeps its own clock-to-output delays.
write_timing_model -library_name ${level}_$corner $results/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/views/$level.lef
}

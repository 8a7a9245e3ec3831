# ============================================================================
# views.tcl : partition abstract and timing view for the top
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl

read_db $results/$::env(VIEW_SOURCE).odb
file mkdir $results/views

# The port drivers would enter every arc of the view, and the top adds its
# own, so the constraints are read without them.
set constraints [open $::env(SDC)]
set kept {}
foreach line [split [read $constraints] \n] {
  if {![string match *set_driving_cell* $line]} {
    lappend kept $line
  }
}
close $constraints
set view_sdc $results/views/mau_tp_$corner.sdc
set copy [open $view_sdc w]
puts $copy [join $kept \n]
close $copy

# A routed source has its tree, so its ports count from the tree's mean
# arrival and its wires are extracted.
if {$::env(VIEW_SOURCE) eq "route"} {
  set ::clock_tree_built 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  read_sdc $view_sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# One corner a session, so each view keeps its own clock-to-output delays.
write_timing_model -library_name mau_tp_$corner $results/views/mau_tp_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/views/mau_tp.lef
}

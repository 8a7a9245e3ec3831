# ============================================================================
# cts_start.tcl : clock tree options of laypnr's own
# ============================================================================

# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and
# copies a clock gate only when -clone_clock_gates lets it.
lappend clock_tree_options -max_skew $clock_max_skew -clone_clock_gates

# The slew at the registers' clock pins, where a level asks for a limit
if {[info exists clock_sink_slew]} {
  lappend clock_tree_options -max_sink_slew $clock_sink_slew
}

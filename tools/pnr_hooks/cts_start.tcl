# ============================================================================
# cts_start.tcl : clock tree options of laypnr's own
# ============================================================================

# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and
# copies a clock gate only when -clone_clock_gates lets it.
lappend clock_tree_options -max_skew $clock_max_skew -clone_clock_gates

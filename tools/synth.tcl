# ============================================================================
# synth.tcl : one level from RTL to gates
# ============================================================================

set blackbox {}
set resets {}
set leak_price 0.04
set effort medium
set threads 4
foreach {name value} $argv {
  set $name $value
}

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

foreach lib $libs {
  read_liberty $lib
}
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, so the sign-off RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Port budgets count from the mean clock arrival at the registers in layout and
# sign-off, so the depth of the clock tree must not count at the ports here.
set_layout_estimate -figures [list leak_price $leak_price latency 0]

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

set blackbox_options {}
foreach module $blackbox {
  lappend blackbox_options -blackbox $module
}
read_rtl -top $top {*}$blackbox_options $files

if {[llength $resets]} {
  set_reset_inputs $resets
}

read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Instantiated clock gates stay even where their enable is constant.
link_design
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

file delete -force $out/stages
synthesize -effort $effort -stages $out/stages

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

report_results > $out/synth_results.rpt
report_estimate -path_count 20 > $out/synth_estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $out/synth_paths.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_design_area > $out/synth_area.rpt
write_netlist $out/synth.v

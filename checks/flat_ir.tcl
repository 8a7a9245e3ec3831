# ============================================================================
# flat_ir.tcl : static IR drop of the flat die, one supply net at a time
# ============================================================================

# Reads the DEF that checks/flat_ir.py wrote, with each cell's power and the
# feed points it wrote beside it, and writes each rail's voltage file.
set platform $::env(PLATFORM_DIR)
set dir      $::env(FLAT_IR_DIR)
set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeram7_256x256 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
foreach lef [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
  read_lef $lef
}
read_def $dir/flat.def

# ----------------------------------------------------------------------------
# Resistances
# ----------------------------------------------------------------------------

# The platform's wire values (setRC.tcl) give each metal in kilo-ohms per um
# at its minimum width and each via in kilo-ohms a cut. M8, M9 and V9 have
# none there: they take M7's sheet resistance and V8's, as the Floorplan
# document's grid derivation does.
set tech [ord::get_db_tech]
set dbu  [$tech getDbUnitsPerMicron]
set values [dict create]
set rc [open $platform/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> kind name kohms]} {
    dict set values $name [list $kind $kohms]
  }
}
close $rc
set sheets [dict create]
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9} {
  if {[dict exists $values $name]} {
    lassign [dict get $values $name] kind kohms
    set layer [$tech findLayer $name]
    if {$kind eq "layer"} {
      dict set sheets $name [expr {$kohms * 1000.0 * [$layer getWidth] / double($dbu)}]
    } else {
      dict set sheets $name [expr {$kohms * 1000.0}]
    }
  }
}
foreach {name from} {M8 M7 M9 M7 V9 V8} {
  if {![dict exists $sheets $name] && [dict exists $sheets $from]} {
    dict set sheets $name [dict get $sheets $from]
  }
}
foreach name {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9} {
  if {![dict exists $sheets $name]} {
    error "no resistance for $name in $platform/setRC.tcl"
  }
  set ohms [dict get $sheets $name]
  [$tech findLayer $name] setResistance $ohms
  puts [format "resistance %-3s %8.4f ohm%s" $name $ohms [expr {[string match M* $name] ? " a square" : " a cut"}]]
}

# ----------------------------------------------------------------------------
# Powers and rails
# ----------------------------------------------------------------------------

source $dir/power.tcl

foreach net [split $::env(FLAT_IR_NETS)] {
  lassign [split $net =] name volts
  set_pdnsim_net_voltage -net $name -voltage $volts
}
# Every rail's voltage is set, since a ground net's drop counts against the
# supply's; the session solves the rails that FLAT_IR_SOLVE names.
foreach name [split $::env(FLAT_IR_SOLVE)] {
  analyze_power_grid -net $name -vsrc $dir/$name.vsrc -voltage_file $dir/$name.voltage.csv \
    {*}[expr {[info exists ::env(FLAT_IR_EM)] ? [list -enable_em -em_outfile $dir/$name.current.csv] : {}}]
}

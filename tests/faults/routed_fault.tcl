# ============================================================================
# routed_fault.tcl : routed floorplan check against a damaged DEF
# ============================================================================

lassign $argv fault routed_def work_dir
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
source $flow_dir/mau/settings.tcl
file mkdir $work_dir

# The copy is written line by line, since a routed DEF runs to some 200 MB.
set input [open $routed_def]
set faulty_def $work_dir/$fault.def
set output [open $faulty_def w]
set changed 0

switch $fault {
  slvt {
    # Every INVx1 of the level becomes an SLVT BUFx16f, which has the same
    # pins, raises the SLVT share and adds 0.28 um2 a cell.
    while {[gets $input line] >= 0} {
      if {[regsub { INVx1_ASAP7_75t_L } $line { BUFx16f_ASAP7_75t_SL } line]} {
        incr changed
      }
      puts $output $line
    }
    set expected {FAIL\s+utilization\s+.*FAIL\s+SLVT share\s+}
  }
  keepout_wire {
    # One M3 wire across the keep-out's centre joins the first routed net.
    set dbu 1000
    set in_nets 0
    lassign $keepout_centre across up
    while {[gets $input line] >= 0} {
      regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> dbu
      if {[regexp {^NETS } $line]} {
        set in_nets 1
        set x [expr {int($across * $die_width * $dbu)}]
        set y [expr {int($up * $die_height * $dbu)}]
      }
      puts $output $line
      if {$in_nets && !$changed && [regexp {^\s+\+ ROUTED } $line]} {
        puts $output "       NEW M3 ( $x [expr {$y - 2 * $dbu}] ) ( * [expr {$y + 2 * $dbu}] )"
        incr changed
      }
    }
    set expected {FAIL\s+keep-out wires\s+[0-9]+ grid and 1 routed shapes}
  }
  turned_memory {
    # The first line memory is mirrored, so that its pins face away from
    # the logic that it faced.
    set name ""
    while {[gets $input line] >= 0} {
      if {!$changed && [regexp {^\s+- (\S+) fakeram7_64x256 .* (N|FN|S|FS) ;$} $line -> name orient]} {
        set turned [dict get {N FN FN N S FS FS S} $orient]
        regsub " $orient ;\$" $line " $turned ;" line
        incr changed
      }
      puts $output $line
    }
    regsub -all {[\[\].]} [string map {\\ {}} $name] {\\&} quoted
    set expected "FAIL\\s+macro orientation $quoted\\s"
  }
  default {
    puts "FAIL  unknown fault $fault"
    exit 1
  }
}
close $input
close $output
if {!$changed} {
  puts "FAIL  nothing to change for $fault in $routed_def"
  exit 1
}

# The check must fail, and on the damaged items. Its rows are kept for the
# judge of signoff/pending.
set ::env(DEF) $faulty_def
set ::env(FIGURES) $work_dir/$fault.tsv
set status [catch {exec {*}$::env(CHECK_COMMAND) 2>@1} log]
set code [expr {$status ? [lindex $::errorCode 2] : 0}]
set log_file [open $work_dir/$fault.log w]
puts $log_file $log
close $log_file
foreach line [split $log \n] {
  if {[string match FAIL* $line]} {
    puts $line
  }
}
if {$code == 1 && [regexp $expected $log]} {
  puts "PASS  routed floorplan check fails on the $fault fault ($changed changes)"
  exit 0
}
puts "FAIL  routed floorplan check gave exit $code on the $fault fault, see $work_dir/$fault.log"
exit 1

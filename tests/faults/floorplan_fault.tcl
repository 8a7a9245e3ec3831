# ============================================================================
# floorplan_fault.tcl : floorplan check against a cell in the keep-out
# ============================================================================

lassign $argv placed_def work_dir
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]
source $flow_dir/mau/settings.tcl
file mkdir $work_dir

# Moves the first placed standard cell onto the keep-out's centre.
set input [open $placed_def]
set text [read $input]
close $input
regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> dbu
lassign $keepout_centre across up
set x [expr {int($across * $die_width * $dbu)}]
set y [expr {int($up * $die_height * $dbu)}]
set pattern {(\n\s*- \S+ \S+_ASAP7_75t_\S+ (?:\+ \S+ )*\+ PLACED \( )[0-9]+ [0-9]+( \))}
if {![regsub $pattern $text "\\1$x $y\\2" faulty]} {
  puts "FAIL  no placed cell to move in $placed_def"
  exit 1
}
set faulty_def $work_dir/keepout_cell.def
set output [open $faulty_def w]
puts -nonewline $output $faulty
close $output

# The check must fail, and on the keep-out.
set ::env(DEF) $faulty_def
set status [catch {exec {*}$::env(CHECK_COMMAND) 2>@1} log]
set code [expr {$status ? [lindex $::errorCode 2] : 0}]
set log_file [open $work_dir/keepout_cell.log w]
puts $log_file $log
close $log_file
if {$code == 1 && [regexp {FAIL\s+keep-out instances\s+1 instances} $log]} {
  puts "PASS  floorplan check fails on a cell in the keep-out"
  exit 0
}
puts "FAIL  floorplan check gave exit $code on a cell in the keep-out, see $work_dir/keepout_cell.log"
exit 1

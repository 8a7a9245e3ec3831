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

# The parasitics come first: the port budgets count from the register whose
# clock arrives nearest the mean, which the constraints pick from the timing
# at hand as they are read. Read before the parasitics, they picked it from
# wires with no load: on route-4, a register whose clock arrives 2.7 ps
# ahead at SS of the one that the extracted wires give.
read_spef $::env(TOP_SPEF)
foreach partition {u_tp0 u_tp1 u_tp2 u_tp3} {
  read_spef -path $partition $::env(PARTITION_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The partition's exceptions between its clocks hold inside each copy, and
# name clocks only, so they are taken over as they stand. Its memories'
# derates name library cells, which only the copies hold, so they are taken
# over too, or those memories would be timed at the top's 5%.
set constraints [open $::env(PARTITION_SDC)]
set memory_derates 0
foreach line [split [read $constraints] \n] {
  if {[regexp {^set_(max_delay|false_path) .*-from \[get_clocks} $line]} {
    eval $line
  } elseif {[regexp {^set_timing_derate .*\[get_lib_cells } $line]} {
    eval $line
    incr memory_derates
  }
}
close $constraints
if {$memory_derates == 0} {
  error "$::env(PARTITION_SDC) gave no memory derate"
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

# ----------------------------------------------------------------------------
# Port registers across the edge
# ----------------------------------------------------------------------------

# Each boundary path joins a register of the partition copy (near) to a
# register outside it (far), in the top or in another copy. Their clock
# arrivals are the late rising-edge arrivals at the register clock pins, as
# this corner gives them. A port ends no pair, and a register without a
# clock arrival is counted apart.
proc register_clock_pin {pin} {
  if {[get_property $pin is_register_clock]} {
    return $pin
  }
  if {[get_property $pin is_port]} {
    return ""
  }
  set instance [get_property $pin instance]
  set name [get_full_name $instance]
  if {![dict exists $::clock_pin_of $name]} {
    set found ""
    foreach candidate [get_pins -of_objects $instance] {
      if {[get_property $candidate is_register_clock]} {
        set found $candidate
        break
      }
    }
    dict set ::clock_pin_of $name $found
  }
  return [dict get $::clock_pin_of $name]
}

# Registers of a start or end set as {name clock arrival}, with those that
# have no clock arrival counted apart.
proc register_arrivals {pins} {
  set registers {}
  foreach pin $pins {
    set clock_pin [register_clock_pin $pin]
    if {$clock_pin eq ""} {
      continue
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    set clocks [get_property $clock_pin clocks]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6 || [llength $clocks] != 1} {
      incr ::unclocked
      continue
    }
    lappend registers [list [get_full_name $clock_pin] [get_full_name $clocks] $arrival]
  }
  return $registers
}

# A pin's launch and capture registers pair up across the edge, so the worst
# difference through the pin comes from the extremes of each side.
proc extremes {registers} {
  set sides {}
  foreach register $registers {
    lassign $register name clock arrival
    if {![dict exists $sides $clock]} {
      dict set sides $clock [list $arrival $name $arrival $name]
    }
    lassign [dict get $sides $clock] low low_name high high_name
    if {$arrival < $low} {
      dict set sides $clock [list $arrival $name $high $high_name]
    } elseif {$arrival > $high} {
      dict set sides $clock [list $low $low_name $arrival $name]
    }
  }
  return $sides
}

set clock_pin_of {}
set skew_report [open $::env(SKEW_REPORT) w]
puts $skew_report "port skew at $corner, late rising clock arrival at register clock pins (ps)"
puts $skew_report [format "%-9s %-9s %5s %6s %8s %8s %8s %6s %8s %8s %8s %8s" \
  partition clock pins near mean min max far mean min max worst]

foreach partition {u_tp0 u_tp1 u_tp2 u_tp3} {
  set ::unclocked 0
  set near {}
  set far {}
  set pin_count {}
  set worst {}
  foreach pin [get_pins $partition/*] {
    if {[llength [get_property $pin clocks]]} {
      continue
    }
    set launch {near {} far {}}
    set capture {near {} far {}}
    foreach start [register_arrivals [get_fanin -to $pin -startpoints_only -flat]] {
      dict lappend launch [expr {[string match $partition/* [lindex $start 0]] ? "near" : "far"}] $start
    }
    foreach end [register_arrivals [get_fanout -from $pin -endpoints_only -flat]] {
      dict lappend capture [expr {[string match $partition/* [lindex $end 0]] ? "near" : "far"}] $end
    }

    # Inward paths launch outside and capture inside, outward ones the reverse.
    set crossed {}
    foreach {from to} {far near near far} {
      set launch_sides [extremes [dict get $launch $from]]
      set capture_sides [extremes [dict get $capture $to]]
      foreach clock [dict keys $launch_sides] {
        if {![dict exists $capture_sides $clock]} {
          continue
        }
        lassign [dict get $launch_sides $clock] launch_low launch_low_name launch_high launch_high_name
        lassign [dict get $capture_sides $clock] capture_low capture_low_name capture_high capture_high_name
        foreach {difference launch_name capture_name} [list \
            [expr {$capture_high - $launch_low}] $launch_low_name $capture_high_name \
            [expr {$launch_high - $capture_low}] $launch_high_name $capture_low_name] {
          if {![dict exists $worst $clock] || $difference > [lindex [dict get $worst $clock] 0]} {
            dict set worst $clock [list $difference $launch_name $capture_name]
          }
        }
        foreach register [concat [dict get $launch $from] [dict get $capture $to]] {
          lassign $register name register_clock arrival
          if {$register_clock eq $clock} {
            dict set [expr {[string match $partition/* $name] ? "near" : "far"}] $clock $name $arrival
          }
        }
        dict set crossed $clock 1
      }
    }
    foreach clock [dict keys $crossed] {
      dict incr pin_count $clock
    }
  }

  foreach clock [lsort [dict keys $worst]] {
    set row [list $partition $clock [dict get $pin_count $clock]]
    foreach group [list [dict get $near $clock] [dict get $far $clock]] {
      set arrivals [dict values $group]
      lappend row [llength $arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
    }
    lassign [dict get $worst $clock] difference launch capture
    lappend row $difference
    puts $skew_report [format "%-9s %-9s %5d %6d %8.1f %8.1f %8.1f %6d %8.1f %8.1f %8.1f %8.1f" {*}$row]
    puts $skew_report "  worst pair $launch -> $capture"
  }
  if {![dict size $worst]} {
    puts $skew_report [format "%-9s %-9s %5d %6d %8s %8s %8s %6d %8s %8s %8s %8s" \
      $partition none 0 0 - - - 0 - - - -]
  }
  if {$::unclocked} {
    puts $skew_report "  $partition: $::unclocked boundary registers without a clock arrival"
  }
}
close $skew_report

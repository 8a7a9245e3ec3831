# ============================================================================
# long_nets.tcl : repeaters on long routed nets over the slew limit
# ============================================================================

# The repairs at the route stage drive the spine's long runs with single
# BUFx12f and BUFx16f cells over up to 120 um, and the sign-off read their
# far loads up to 0.44 ns against the cells' limit of 0.32 ns (run
# slack-top-7c). The router's limit repair sizes the drivers of routed nets
# and does not buffer them, and a held repair that did strung up to ten
# BUFx2 on a net (runs eco-7d, eco-7e). Here each net whose far loads the
# timer reads over long_net_slew gets one repeater of long_net_cell halfway
# to them, which drives those loads; the cell is placed with the rest
# locked, and both halves are routed again.

# Needs: long_net_slew, long_net_length, long_net_cell, min_signal_layer,
# max_signal_layer, and extracted wires read.

set long_block [ord::get_db_block]
set long_master [[ord::get_db] findMaster $long_net_cell]

# Loads over the slew by the timer, grouped by net
set_max_transition $long_net_slew [current_design]
with_output_to_variable long_report { report_check_types -max_slew -violators }
set_max_transition 320 [current_design]
set long_loads [dict create]
foreach line [split $long_report \n] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] && [get_property $pin direction] eq "input"} {
      set net [get_full_name [get_nets -of_objects $pin]]
      dict lappend long_loads $net $pin_name
    }
  }
}

# Repeaters
global_route -start_incremental
set long_new {}
set long_nets {}
set long_count 0
dict for {name pin_names} $long_loads {
  set net [$long_block findNet $name]
  if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y

  # The loads beyond half the way to the farthest one move to the repeater.
  set far 0
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lassign [[$iterm getInst] getLocation] x y
      set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
  }
  set moved {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far / 2} {
      lappend moved $iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {[llength $moved] == 0 || $far < $long_net_length * [$long_block getDbUnitsPerMicron]} {
    continue
  }
  set repeater_x [expr {($driver_x + $sum_x / [llength $moved]) / 2}]
  set repeater_y [expr {($driver_y + $sum_y / [llength $moved]) / 2}]

  incr long_count
  set repeater [odb::dbInst_create $long_block $long_master "long_repeater_$long_count"]
  set repeated [odb::dbNet_create $long_block "long_net_$long_count"]
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $repeated
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $repeated
  }
  $repeater setLocation [expr {int($repeater_x)}] [expr {int($repeater_y)}]
  $repeater setPlacementStatus PLACED
  lappend long_new $repeater
  lappend long_nets $net $repeated
}

# New cells are placed, the others stay.
set long_status [dict create]
foreach inst [$long_block getInsts] {
  if {[lsearch -exact $long_new $inst] < 0} {
    dict set long_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $long_status {
  [$long_block findInst $name] setPlacementStatus $status
}

foreach net $long_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "long_nets: $long_count repeaters on nets with loads over $long_net_slew ps"
if {$long_count > 0} {
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
}

# ============================================================================
# floorplan_procs.tcl : macro, pin and row procedures
# ============================================================================

# Instances of one master, in dictionary order of their names.
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Bits lo to hi of a bus port.
proc bits {name lo hi} {
  set names {}
  for {set bit $lo} {$bit <= $hi} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Ports whose names match a pattern, in dictionary order.
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Rounds a coordinate down, or up, onto a grid.
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Spreads ports evenly over a stretch of one die edge, one port a track,
# from the start of the stretch to its end (which may lie below the start).
proc place_edge_pins {ports edge layer from to} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set low  [expr {min($from, $to) * $dbu}]
  set high [expr {max($from, $to) * $dbu}]
  set usable {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend usable $track
    }
  }
  if {$from > $to} {
    set usable [lreverse $usable]
  }
  set count [llength $ports]
  if {$count > [llength $usable]} {
    error "[llength $usable] tracks of $layer between $from and $to for $count ports"
  }
  set step [expr {$count > 1 ? double([llength $usable] - 1) / ($count - 1) : 0}]
  set index 0
  foreach port $ports {
    set track [expr {[lindex $usable [expr {int(round($index * $step))}]] / double($dbu)}]
    switch $edge {
      north { set location [list $track [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $track [expr {[$die yMin] / double($dbu)}]] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $track] }
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $track] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Cuts every row that a box (microns) touches, one row height clear above
# and below, and keeps the pieces on either side.
proc cut_rows_in {box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {int(round($value * $dbu))}}] x0 y0 x1 y1
  set clear [expr {int(0.27 * $dbu)}]
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $y0 - $clear || [$bounds yMin] >= $y1 + $clear
        || [$bounds xMax] <= $x0 || [$bounds xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set west_sites [expr {($x0 - $x) / $step}]
    set east_x [expr {$x + (($x1 - $x + $step - 1) / $step) * $step}]
    set east_sites [expr {([$bounds xMax] - $east_x) / $step}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $y $orient HORIZONTAL $east_sites $step
    }
  }
}

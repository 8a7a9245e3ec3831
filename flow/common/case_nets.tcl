# ============================================================================
# case_nets.tcl : last limit repair of the scan enable and test mode trees
# ============================================================================

# The functional constraints hold scan_en and test_mode constant, so the
# repairs after the tree leave their nets as cells move around them. On the
# extracted layout a BUFx2 of the scan enable tree drove 64 fF over 90 um,
# and the sign-off read 0.53 ns at its far load where the flow's timer read
# 0.32 (run slack-top-7a). These nets alone are repaired again here, on
# their extracted wires and to a margin under the slew limit, with every
# other net held. New and resized cells are placed with the rest locked,
# and their nets are routed again.

# Needs: case_slew_margin, min_signal_layer, max_signal_layer, and
# extracted wires read.

set case_block [ord::get_db_block]

# Nets of the trees
set case_nets [dict create]
set front {}
foreach name {scan_en test_mode} {
  lappend front [[$case_block findBTerm $name] getNet]
}
while {[llength $front]} {
  set front [lassign $front net]
  if {[dict exists $case_nets [$net getName]]} {
    continue
  }
  dict set case_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend front [$output getNet]
      }
    }
  }
}

# Every other net stays as it is
set case_held {}
foreach net [$case_block getNets] {
  if {![dict exists $case_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend case_held $net
  }
}
set case_cells [dict create]
foreach inst [$case_block getInsts] {
  dict set case_cells [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
hook case_repair
foreach net $case_held {
  $net setDoNotTouch 0
}

# New and resized cells are placed, the others stay.
set case_changed {}
set case_status [dict create]
foreach inst [$case_block getInsts] {
  set name [$inst getName]
  if {[dict exists $case_cells $name] && [dict get $case_cells $name] eq [[$inst getMaster] getName]} {
    dict set case_status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } else {
    lappend case_changed $inst
  }
}
detailed_placement
dict for {name status} $case_status {
  [$case_block findInst $name] setPlacementStatus $status
}

# Route the nets of the changed cells
set case_routed [dict create]
foreach inst $case_changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set case_routed [$net getName] 1
    }
  }
}
foreach name [dict keys $case_routed] {
  set net [$case_block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "case_nets: [dict size $case_nets] nets on the trees, [llength $case_changed] cells new or resized"
if {[llength $case_changed]} {
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
}

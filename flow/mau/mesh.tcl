# ============================================================================
# mesh.tcl : a second M8 and M9 strap beside each strap of the upper mesh
# ============================================================================

# Sourced by the top's ECO stage once the routing is final. The floorplan's
# mesh has one 1.6 um strap of each net every 10.8 um on M8 and M9, and the
# bumps feed it (Floorplan document, section 5). Each strap gets a twin of
# its net 2.7 um beside it, in the gap before the other net's
# strap, with vias to the M7 straps of its net below and to the M9 (M8)
# straps of its net across. Signals stop at M7, so the twins take no signal
# track; built here rather than at the floorplan, they leave the placement
# and routing as they are (a denser mesh at the floorplan moved the
# placement, run ir-5). The feed points stay on the floorplan's straps.

# The twin's offset from its strap, which leaves 1.1 um to the other net's
# strap, and the spacing that it must keep: the deck's rule for M8 and M9
# edges of 1 um and more.
set mesh_twin_offset 2.7
set mesh_min_space   1.0

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set twin_offset [expr {int(round($mesh_twin_offset * $dbu))}]
set twin_space  [expr {int(round($mesh_min_space * $dbu))}]
set die [$block getDieArea]

# The grid's own via arrays between M7 and M8 and between M8 and M9.
proc mesh_via {block pattern} {
  set found {}
  foreach via [$block getVias] {
    if {[regexp $pattern [$via getName]]} {
      lappend found $via
    }
  }
  if {[llength $found] != 1} {
    error "mesh: [llength $found] vias match $pattern"
  }
  return [lindex $found 0]
}
set via78 [mesh_via $block {^via7_8_544_1600_}]
set via89 [mesh_via $block {^via8_9_1600_1600_}]
proc via_box {via layer} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "mesh: via [$via getName] has no $layer shape"
}

# Every shape on M8 and M9 now: supply straps, and anything else, which the
# twins must keep their distance from.
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
set shapes [dict create M7 {} M8 {} M9 {}]
foreach net $supply_nets {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[dict exists $shapes $layer]} {
        dict lappend shapes $layer [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $wire]
      }
    }
  }
}
set others 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        incr others
      }
    }
  }
}
foreach inst [$block getInsts] {
  foreach box [[$inst getMaster] getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {M8 M9}} {
      incr others
    }
  }
}
if {$others} {
  error "mesh: $others pin or obstruction shapes lie on M8 or M9, which the twins do not avoid"
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
}

# ----------------------------------------------------------------------------
# Twins
# ----------------------------------------------------------------------------

# M8 runs across (twins north of each strap), M9 up (twins east of it).
set twins [dict create M8 {} M9 {}]
set skipped 0
foreach {layer dx dy} [list M8 0 $twin_offset M9 $twin_offset 0] {
  foreach shape [dict get $shapes $layer] {
    lassign $shape name x0 y0 x1 y1 wire
    set twin [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
    if {[lindex $twin 2] > [$die xMax] || [lindex $twin 3] > [$die yMax]} {
      incr skipped
      continue
    }
    lassign $twin tx0 ty0 tx1 ty1
    set halo [list [expr {$tx0 - $twin_space + 1}] [expr {$ty0 - $twin_space + 1}] \
                   [expr {$tx1 + $twin_space - 1}] [expr {$ty1 + $twin_space - 1}]]
    set clear 1
    foreach other [dict get $shapes $layer] {
      if {[lindex $other 0] ne $name && [overlaps $halo [lrange $other 1 4]]} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      incr skipped
      continue
    }
    odb::dbSBox_create $wire [$tech findLayer $layer] $tx0 $ty0 $tx1 $ty1 STRIPE
    dict lappend twins $layer [list $name {*}$twin $wire]
  }
}

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------

# A via goes where two straps of one net cross and both hold its shapes
# whole: each M8 twin on the M7 straps, and each crossing of M8 and M9 that
# has a twin in it.
proc place_vias {below above via below_layer above_layer} {
  set bottom [via_box $via $below_layer]
  set top    [via_box $via $above_layer]
  set placed 0
  foreach low $below {
    lassign $low net lx0 ly0 lx1 ly1 wire
    foreach high $above {
      lassign $high other hx0 hy0 hx1 hy1
      if {$other ne $net || ![overlaps [list $lx0 $ly0 $lx1 $ly1] [list $hx0 $hy0 $hx1 $hy1]]} {
        continue
      }
      # Upright strap's middle across, the across strap's middle up.
      if {$below_layer eq "M7" || $below_layer eq "M9"} {
        set x [expr {($lx0 + $lx1) / 2}]
        set y [expr {($hy0 + $hy1) / 2}]
      } else {
        set x [expr {($hx0 + $hx1) / 2}]
        set y [expr {($ly0 + $ly1) / 2}]
      }
      set b [list [expr {$x + [lindex $bottom 0]}] [expr {$y + [lindex $bottom 1]}] \
                  [expr {$x + [lindex $bottom 2]}] [expr {$y + [lindex $bottom 3]}]]
      set t [list [expr {$x + [lindex $top 0]}] [expr {$y + [lindex $top 1]}] \
                  [expr {$x + [lindex $top 2]}] [expr {$y + [lindex $top 3]}]]
      if {[covers [list $lx0 $ly0 $lx1 $ly1] $b] && [covers [list $hx0 $hy0 $hx1 $hy1] $t]} {
        odb::dbSBox_create $wire $via $x $y STRIPE
        incr placed
      }
    }
  }
  return $placed
}

set m7 [dict get $shapes M7]
set m8_all [concat [dict get $shapes M8] [dict get $twins M8]]
set vias78 [place_vias $m7 [dict get $twins M8] $via78 M7 M8]
# M8 to M9: twins of M9 over every M8 strap, and M8 twins under the
# floorplan's M9 straps.
set vias89 [place_vias $m8_all [dict get $twins M9] $via89 M8 M9]
incr vias89 [place_vias [dict get $twins M8] [dict get $shapes M9] $via89 M8 M9]

puts [format "mesh: %d M8 and %d M9 twins (%d skipped), %d M7-M8 and %d M8-M9 via arrays" \
  [llength [dict get $twins M8]] [llength [dict get $twins M9]] $skipped $vias78 $vias89]

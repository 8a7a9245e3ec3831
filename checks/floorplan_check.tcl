# ============================================================================
# floorplan_check.tcl : placed layout held to the floorplan and scan plan
# ============================================================================

set level $::env(LEVEL)
set flow  $::env(FLOW_DIR)

# At the floorplan the netlist is as synthesized, so its utilization is held
# to the start, and the items that need placed cells or chains wait. The
# routed DEF (STAGE=route) adds the Vt mix.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set misses 0

# Vt mix of the specification, in percent of a level's standard cells
set max_slvt_share 25

# Every item is a row of its own in FIGURES, so that signoff/pending can
# list each miss by itself. An item with no figure gives its detail.
set figures {}

proc verdict {name ok detail {value ""} {limit ""}} {
  set result [expr {$ok ? "PASS" : "FAIL"}]
  puts [format "%-4s  %-22s %s" $result $name $detail]
  if {!$ok} {
    incr ::misses
  }
  if {$value eq ""} {
    set value $detail
  }
  lappend ::figures [list $name $value $limit $result]
}

proc write_figures {rows} {
  if {[info exists ::env(FIGURES)]} {
    set table [open $::env(FIGURES) w]
    foreach row $rows {
      puts $table [join [linsert $row 0 $::level] \t]
    }
    close $table
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

proc overlaps_box {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0}]
}

# The edge of the die that a pin lies on, or "inside".
proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  return inside
}

# The net on the far side of buffers and inverters, and every load met on
# the way, from one net onwards.
proc loads_through_buffers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend found [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

# What drives a net through buffers and inverters: port:NAME for an input
# port, flop:CLOCK for a scan flop, or cell:MASTER.
proc source_of {net} {
  for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port:[$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match SDFH* $master]} {
      return flop:[clock_port_of [$inst findITerm CLK]]
    } else {
      return cell:$master
    }
  }
  return none
}

# Layers and bounds of every routed shape of a net's wire, a via with both
# of its layers.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

# The clock port behind a clock pin, through buffers, inverters and gates.
proc clock_port_of {iterm} {
  for {set hop 0} {$hop < 64} {incr hop} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

if {[catch {

# ----------------------------------------------------------------------------
# Layout and settings
# ----------------------------------------------------------------------------

source $flow/$level/settings.tcl
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeram7_256x256 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "mau"} {
  foreach lef [split $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set limits [open $flow/../signoff/$level.limits.toml]
set limits_text [read $limits]
close $limits
regexp {top_layer = "(M[0-9])"} $limits_text -> limit_layer
regexp {top_supply_layer = "(M[0-9])"} $limits_text -> limit_supply_layer

set keepout {}
if {$level eq "mau"} {
  lassign $keepout_centre across up
  set reach [expr {$keepout_side / 2 + $keepout_halo}]
  set keepout [lmap value [list [expr {$across * $die_width - $reach}] [expr {$up * $die_height - $reach}] \
                                [expr {$across * $die_width + $reach}] [expr {$up * $die_height + $reach}]] \
                 {expr {int(round($value * $dbu))}}]
}

# Routed signal wires, walked once for the keep-out and the layer limit
set order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set high_signal {}
set routed_in_keepout 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [wire_shapes $wire] {
    lassign $shape layers x0 y0 x1 y1
    set inside [expr {[llength $keepout] && [overlaps_box $keepout $x0 $y0 $x1 $y1]}]
    foreach layer $layers {
      if {[lsearch $order $layer] > [lsearch $order $limit_layer]} {
        lappend high_signal [$net getName]
      }
      if {$inside && $layer in $keepout_layers} {
        incr routed_in_keepout
        set inside 0
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

verdict outline [expr {[$die dx] == round($die_width * $dbu) && [$die dy] == round($die_height * $dbu)}] \
  [format "die %.3f x %.3f um, settings %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $die_width $die_height]

# The level's own cells and macros over the core, less the hardened
# partitions and the keep-out. Taps count as cells.
set own 0.0
set blocks 0.0
set placed 1
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {![$inst isPlaced]} {
    set placed 0
  }
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$master getName] eq "mau_tp"} {
    set box [$inst getBBox]
    set blocks [expr {$blocks + double(min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin]))
                                * (min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin]))}]
  } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set own [expr {$own + $area}]
  }
}
if {$stage ne "floorplan"} {
  verdict placed $placed "every instance placed"
}
set free [expr {double([$core dx]) * [$core dy] - $blocks}]
if {[llength $keepout]} {
  lassign $keepout kx0 ky0 kx1 ky1
  set free [expr {$free - double($kx1 - $kx0) * ($ky1 - $ky0)}]
}
set used [expr {100.0 * $own / $free}]
set start [expr {100 * $utilization}]
if {$stage eq "floorplan"} {
  verdict utilization [expr {abs($used - $start) <= 2}] \
    [format "%.1f%% of %.0f um2 at the floorplan, taps in (start %.0f%%, within 2 points)" \
       $used [expr {$free / $dbu / $dbu}] $start] \
    [format "%.1f%% at the floorplan" $used] [format "%.0f%% +- 2" $start]
} elseif {$stage eq "place"} {
  verdict utilization [expr {$used >= $start - 2 && $used <= $max_utilization}] \
    [format "%.1f%% of %.0f um2 placed (from %.0f%%, at most %.0f%%)" $used [expr {$free / $dbu / $dbu}] \
       $start $max_utilization] \
    [format "%.1f%% placed" $used] [format "%.0f%% to %.0f%%" [expr {$start - 2}] $max_utilization]
} else {
  verdict utilization [expr {$used <= $max_utilization}] \
    [format "%.1f%% of %.0f um2 routed, taps in, fill and decap out (at most %.0f%%, the %.0f%% start is held at the floorplan)" \
       $used [expr {$free / $dbu / $dbu}] $max_utilization $start] \
    [format "%.1f%% routed" $used] [format "%.0f%%" $max_utilization]
}

# Standard cells of the level alone. Fill, decap and tap cells have no
# function and are left out by their LEF class.
if {$stage eq "route"} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  verdict "SLVT share" [expr {$cells > 0 && $share <= $max_slvt_share}] \
    [format "%.1f%%, %d SLVT of %d cells without fill, decap and taps (at most %d%%)" \
       $share $slvt $cells $max_slvt_share] \
    [format "%.1f%%" $share] "$max_slvt_share%"
}

# ----------------------------------------------------------------------------
# Partitions, channels and keep-out
# ----------------------------------------------------------------------------

if {$level eq "mau"} {
  set boxes {}
  foreach {name orient corner} $partitions {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    dict set boxes $corner $box
    set at_corner [expr {
      ([string match north* $corner] ? [$box yMax] >= [$die yMax] - 2 * $block_margin * $dbu
                                     : [$box yMin] <= [$die yMin] + 2 * $block_margin * $dbu) &&
      ([string match *west $corner] ? [$box xMin] <= [$die xMin] + 2 * $block_margin * $dbu
                                    : [$box xMax] >= [$die xMax] - 2 * $block_margin * $dbu)}]
    verdict "partition $name" [expr {[$inst getOrient] eq $orient && $at_corner}] \
      "[$inst getOrient] at [format %.3f,%.3f [um [$box xMin]] [um [$box yMin]]], planned $orient in the $corner"
  }

  # Plain channels: no macro between the partitions of a side.
  foreach {upper lower side} {northwest southwest west northeast southeast east} {
    set top_box [dict get $boxes $upper]
    set bottom_box [dict get $boxes $lower]
    set width [um [expr {[$top_box yMin] - [$bottom_box yMax]}]]
    set plain 1
    foreach inst $macros {
      if {[[$inst getMaster] isBlock] && [overlaps [$inst getBBox] [$top_box xMin] [$bottom_box yMax] \
                                            [$top_box xMax] [$top_box yMin]]} {
        set plain 0
      }
    }
    verdict "channel $side" [expr {$width > 0 && $width <= $max_channel && $plain}] \
      [format "%.3f um wide (at most %.1f), %s" $width $max_channel [expr {$plain ? "plain" : "holds a macro"}]] \
      [format "%.3f um, %s" $width [expr {$plain ? "plain" : "macro"}]] [format "%.1f um, plain" $max_channel]
  }

  lassign $keepout kx0 ky0 kx1 ky1
  set west_width [um [expr {[[dict get $boxes northwest] xMax] - [$die xMin]}]]
  verdict "partition width" [expr {$west_width < 0.4 * $die_width - $keepout_side / 2 - $keepout_halo}] \
    [format "west pair reaches %.3f um, keep-out starts at %.3f um" $west_width [um $kx0]] \
    [format "%.3f um" $west_width] [format "below %.3f um" [um $kx0]]

  # Nothing may touch the keep-out but the M8 and M9 mesh.
  set intruders {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
      lappend intruders [$inst getName]
    }
  }
  verdict "keep-out instances" [expr {[llength $intruders] == 0}] \
    "[llength $intruders] instances inside [lrange $intruders 0 4]" [llength $intruders] 0

  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps $box $kx0 $ky0 $kx1 $ky1]} {
          lappend pins [$bterm getName]
        }
      }
    }
  }
  verdict "keep-out pins" [expr {[llength $pins] == 0}] "[llength $pins] pins inside [lrange $pins 0 4]" \
    [llength $pins] 0

  set shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![overlaps $sbox $kx0 $ky0 $kx1 $ky1]} {
          continue
        }
        set layers {}
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lappend layers [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
        } else {
          lappend layers [[$sbox getTechLayer] getName]
        }
        foreach layer $layers {
          if {$layer in $keepout_layers} {
            incr shapes
          }
        }
      }
    }
  }
  verdict "keep-out wires" [expr {$shapes + $routed_in_keepout == 0}] \
    "$shapes grid and $routed_in_keepout routed shapes on [lindex $keepout_layers 0] to [lindex $keepout_layers end]" \
    [expr {$shapes + $routed_in_keepout}] 0

  set hard 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
      set hard 1
    }
  }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set unblocked [lmap layer $keepout_layers {expr {$layer in $blocked ? [continue] : $layer}}]
  verdict "keep-out blockages" [expr {$hard && [llength $unblocked] == 0}] \
    "placement [expr {$hard ? "hard" : "missing"}], routing blocked on [lsort -unique $blocked]" \
    "placement [expr {$hard ? "hard" : "open"}], [llength $unblocked] layers open" "hard, 0 open"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set wrong {}
set unplanned {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set planned ""
  foreach {pattern side} $pin_sides {
    if {[regexp $pattern $name]} {
      set planned $side
      break
    }
  }
  if {$planned eq ""} {
    lappend unplanned $name
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side [edge_of $box]
      set layer [[$box getTechLayer] getName]
      set ok [expr {$side eq $planned}]
      if {$level eq "mau" && [string match l2_* $name]} {
        set mouth_low [[dict get $boxes southwest] yMax]
        set mouth_high [[dict get $boxes northwest] yMin]
        set ok [expr {$ok && $layer in $l2_pin_layers && [$box yMin] >= $mouth_low && [$box yMax] <= $mouth_high}]
      }
      if {!$ok} {
        lappend wrong "$name ($side $layer)"
      }
    }
  }
}
verdict "pin sides" [expr {[llength $wrong] == 0 && [llength $unplanned] == 0}] \
  "[llength $wrong] off their edge [lrange $wrong 0 3], [llength $unplanned] without a plan [lrange $unplanned 0 3]" \
  [expr {[llength $wrong] + [llength $unplanned]}] 0

if {$stage ne "floorplan"} {

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# A memory's pins lie on its left edge, so R0 and MX face west and MY and
# R180 face east. Of the cells on its signal nets beside it (within its
# height), more must stand in front of the pin edge than in the open space
# behind it, up to the next macro, and no other macro may stand within the
# halo in front of it. Each memory is an item of its own.
set memories 0
foreach inst $macros {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "mau_tp"} {
    continue
  }
  incr memories
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set side [dict get {R0 west MX west MY east R180 east} $orient]
  set back_limit [expr {$side eq "west" ? [$core xMax] : [$core xMin]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || ![[$other getMaster] isBlock]
        || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$side eq "west" && [$other_box xMin] >= [$box xMax]} {
      set back_limit [expr {min($back_limit, [$other_box xMin])}]
    } elseif {$side eq "east" && [$other_box xMax] <= [$box xMin]} {
      set back_limit [expr {max($back_limit, [$other_box xMax])}]
    }
  }
  set front 0
  set behind 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [[$cell getMaster] isBlock]} {
        continue
      }
      lassign [$cell getLocation] x y
      if {$y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      if {($side eq "west" && $x < [$box xMin]) || ($side eq "east" && $x > [$box xMax])} {
        incr front
      } elseif {($side eq "west" && $x > [$box xMax] && $x < $back_limit)
                || ($side eq "east" && $x < [$box xMin] && $x > $back_limit)} {
        incr behind
      }
    }
  }
  set front_x0 [expr {$side eq "west" ? [$box xMin] - int($macro_halo * $dbu) : [$box xMax]}]
  set front_x1 [expr {$side eq "west" ? [$box xMin] : [$box xMax] + int($macro_halo * $dbu)}]
  set blocked 0
  foreach other $macros {
    if {$other ne $inst && [[$other getMaster] isBlock]
        && [overlaps [$other getBBox] $front_x0 [$box yMin] $front_x1 [$box yMax]]} {
      set blocked 1
    }
  }
  set outside [expr {$front_x0 < [$core xMin] || $front_x1 > [$core xMax]}]
  set value "$orient, $front in front, $behind behind"
  if {$blocked} {
    append value ", macro in front"
  }
  if {$outside} {
    append value ", front outside the core"
  }
  verdict "macro orientation [string map {\\ {}} [$inst getName]]" \
    [expr {$orient in {R0 MX MY R180} && $behind <= $front && !$blocked && !$outside}] \
    "faces $side, $value" $value "faces its logic"
}
if {$memories == 0} {
  verdict "macro orientation" 0 "no memories found"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set chains [concat $scan_core_chains $scan_ring_chains]
set on_chain {}
foreach chain $chains {
  set domain [expr {$chain in $scan_core_chains ? "core_clk" : "ring_clk"}]
  set problems {}
  set length 0
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set last ""
  while {1} {
    set next {}
    foreach load [loads_through_buffers $net] {
      lassign $load inst pin
      if {$inst eq "port" && $pin eq "scan_out\[$chain\]"} {
        lappend next port
      } elseif {$inst ne "port" && $pin eq "SI"} {
        lappend next $inst
      }
    }
    if {[llength $next] != 1} {
      lappend problems "[llength $next] successors after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    if {$next eq "port"} {
      break
    }
    set last $next
    if {[dict exists $on_chain $last]} {
      lappend problems "[$last getName] on two chains"
      break
    }
    dict set on_chain $last $chain
    incr length
    if {[clock_port_of [$last findITerm CLK]] ne $domain} {
      lappend problems "[$last getName] outside $domain"
    }
    set net [[$last findITerm QN] getNet]
  }

  # The last flop must not be a synchronizer's first stage: its D comes,
  # through buffers at most, from a reset port or from a flop of the other
  # clock.
  if {$last ne "" && [llength $problems] == 0} {
    set origin [source_of [[$last findITerm D] getNet]]
    if {([string match port:* $origin] && [string match *rst_n $origin])
        || ([string match flop:* $origin] && [string range $origin 5 end] ne $domain)} {
      lappend problems "ends on first stage [$last getName]"
    }
  }
  verdict "scan chain $chain" [expr {$length > 0 && [llength $problems] == 0}] \
    "$domain, $length flops[expr {[llength $problems] ? ", [lrange $problems 0 2]" : ""}]"
}

set registers 0
set missing {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    incr registers
    if {![dict exists $on_chain $inst]} {
      lappend missing [$inst getName]
    }
  }
}
verdict "scan coverage" [expr {$registers > 0 && [llength $missing] == 0}] \
  "[dict size $on_chain] of $registers registers on [llength $chains] chains, off [lrange $missing 0 3]"

# The partitions' chains reach the top's ports: scan_in[8k+j] to u_tpk.
if {$level eq "mau"} {
  set unjoined {}
  foreach {name orient corner} $partitions {
    regexp {([0-9]+)$} $name -> index
    for {set chain 0} {$chain < 8} {incr chain} {
      foreach {port pin} [list scan_in scan_in scan_out scan_out] {
        set top_net [[$block findBTerm "$port\[[expr {8 * $index + $chain}]\]"] getNet]
        set pin_net [[[$block findInst $name] findITerm "$pin\[$chain\]"] getNet]
        set reached 0
        if {$pin_net eq $top_net} {
          set reached 1
        } elseif {$port eq "scan_in"} {
          foreach load [loads_through_buffers $top_net] {
            if {[lindex $load 0] eq [$block findInst $name] && [lindex $load 1] eq "$pin\[$chain\]"} {
              set reached 1
            }
          }
        } else {
          foreach load [loads_through_buffers $pin_net] {
            if {[lindex $load 0] eq "port" && [lindex $load 1] eq "$port\[[expr {8 * $index + $chain}]\]"} {
              set reached 1
            }
          }
        }
        if {!$reached} {
          lappend unjoined "$name/$pin\[$chain\]"
        }
      }
    }
  }
  verdict "partition chains" [expr {[llength $unjoined] == 0}] \
    "[llength $unjoined] partition scan pins not on their top port [lrange $unjoined 0 3]"
}

}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set high_supply {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {[lsearch $order $layer] > [lsearch $order $limit_supply_layer]} {
        lappend high_supply [$net getName]
      }
    }
  }
}
verdict "routing layers" [expr {$max_signal_layer eq $limit_layer && [llength $high_signal] == 0}] \
  "signals $min_signal_layer to $max_signal_layer in the flow, limit $limit_layer, [llength [lsort -unique $high_signal]] nets above" \
  "$max_signal_layer, [llength [lsort -unique $high_signal]] nets above" $limit_layer
verdict "supply layers" [expr {[llength $high_supply] == 0}] \
  "supply limit $limit_supply_layer, [llength [lsort -unique $high_supply]] nets above" \
  "[llength [lsort -unique $high_supply]] nets above" $limit_supply_layer

} message]} {
  puts "FAIL  check could not run: $message"
  write_figures [list [list "floorplan check" "no result" "" FAIL]]
  exit 2
}

write_figures $figures
puts "$misses misses"
exit [expr {$misses ? 1 : 0}]

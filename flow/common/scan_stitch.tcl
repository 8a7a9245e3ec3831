# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

# The clock port that reaches a clock pin, through buffers, inverters and
# clock gates, or an empty string.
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
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# A flop is a synchronizer's first stage when its D comes straight from a
# reset port or from a flop of the other clock.
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[string match *rst_n [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      if {[clock_port_of [[$iterm getInst] findITerm CLK]] ne $domain} {
        return 1
      }
    }
  }
  return 0
}

# Flops of one domain in serpentine order over bands of the given height
# (um).
proc serpentine {flops band} {
  set band [expr {$band * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc net_of {iterm_or_bterm name} {
  set net [$iterm_or_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm_or_bterm connect $net
  }
  return $net
}

# Stitches one chain: scan_in[index], the flops in order, scan_out[index].
proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set source [net_of $scan_in "scan_in\[$index\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $source
    set source [net_of [$inst findITerm QN] "[$inst getName]_scan"]
  }

  # The port was tied low until now: its tie cell goes with the old net.
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      if {[info exists tie] && [string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $source
}

# Splits each domain's flops into its chains, band by band, so that a chain
# covers one stretch of the layout, and never ends a chain on a first stage.
proc stitch_domain {domain chains band} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]
        && [clock_port_of [$inst findITerm CLK]] eq $domain} {
      lappend flops $inst
    }
  }
  set ordered [serpentine $flops $band]
  set count [llength $chains]
  set total [llength $ordered]
  set start 0
  foreach chain $chains {
    set length [expr {($total - $start) / $count}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    set tries 0
    while {[llength $members] > 1 && [first_stage [lindex $members end] $domain] && $tries < [llength $members]} {
      set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
      incr tries
    }
    stitch_chain $chain $members
    puts "scan chain $chain: $domain, [llength $members] flops"
    incr start $length
    incr count -1
  }
  return $total
}

# Every scan flop must be on a chain.
proc check_domains {domains} {
  set stray {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set domain [clock_port_of [$inst findITerm CLK]]
      if {$domain ni $domains} {
        lappend stray "[$inst getName] ($domain)"
      }
    }
  }
  if {[llength $stray]} {
    error "scan flops outside every chain's domain: [lrange $stray 0 9]"
  }
}

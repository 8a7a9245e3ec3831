# ============================================================================
# balance_routed.tcl : partition clock pins at the fast corner, on the routed
#                      layout with its extracted wires
# ============================================================================

# The clock tree stage balances each copy at SS on placement estimates
# (balance_blocks.tcl). On the extracted wires the top's branch to the
# partitions' pins slows less from FF to SS than the top's own tree does, so
# a copy balanced at SS reaches its registers late at FF, where hold at the
# straight lookup inputs has nothing in hand (route-4: u_tp3 6.3 ps late).
# Here every copy is brought to arrive no later than the top's registers at
# FF, by swapping buffers of the branch that clocks the partitions alone to
# their SLVT twins. A twin has the same footprint and pins, so no cell moves
# and no wire changes. Each copy may then arrive early at SS by at most the
# setup headroom of the partition's input budgets (Constraints document,
# section 4.1). Arrivals are midway between early and late.

# Needs: clock_blocks, balance_clocks, balance_late_fast, balance_early_slow,
# and both corners loaded.

proc mid_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "balance_routed: no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set routed_latency [dict create]
foreach routed_corner {slow fast} {
  set latency_file [open [string map [list @CORNER@ $routed_corner] $::env(BLOCK_LATENCY)]]
  dict set routed_latency $routed_corner [dict create {*}[read $latency_file]]
  close $latency_file
}

# Lateness at FF and earliness at SS of each copy's registers, in ps.
proc routed_gaps {clock} {
  global clock_blocks routed_latency routed_target
  set gaps {}
  foreach block $clock_blocks {
    set pin [get_pins $block/$clock]
    set late_fast [expr {[mid_arrival $pin $clock fast] \
      + [dict get $routed_latency fast $clock] - [dict get $routed_target fast]}]
    set early_slow [expr {[dict get $routed_target slow] \
      - [mid_arrival $pin $clock slow] - [dict get $routed_latency slow $clock]}]
    dict set gaps $block [list $late_fast $early_slow]
  }
  return $gaps
}

# Buffers whose loads are partition clock pins alone, directly or through
# other such buffers.
proc partition_only {inst pins} {
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[lsearch -exact $pins $name] >= 0} {
      continue
    }
    set load [$iterm getInst]
    if {![string match BUF* [[$load getMaster] getName]] || ![partition_only $load $pins]} {
      return 0
    }
  }
  return 1
}

set block_db [ord::get_db_block]
foreach clock $balance_clocks {
  set routed_target [dict create slow [mean_clock_arrival $clock slow] fast [mean_clock_arrival $clock fast]]
  set pins {}
  foreach block $clock_blocks {
    lappend pins $block/$clock
  }

  # The candidates: LVT buffers on each pin's way up the tree that clock
  # partitions alone.
  set candidates {}
  foreach block $clock_blocks {
    set net [[$block_db findITerm $block/$clock] getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF*_75t_L [[$driver getMaster] getName]] \
            || ![partition_only $driver $pins]} {
        break
      }
      if {[lsearch -exact $candidates [$driver getName]] < 0} {
        lappend candidates [$driver getName]
      }
      set net [[$driver findITerm A] getNet]
    }
  }

  set gaps [routed_gaps $clock]
  dict for {block gap} $gaps {
    puts [format "balance routed: %s %s %.1f ps late at FF, %.1f ps early at SS" $block $clock {*}$gap]
  }
  puts "balance routed: candidates $candidates"

  # Each step takes the swap that leaves the latest copy least late at FF,
  # while no copy gets earlier at SS than the bound.
  while {1} {
    set worst [tcl::mathfunc::max {*}[lmap {block gap} $gaps {lindex $gap 0}]]
    if {$worst <= $balance_late_fast} {
      break
    }
    set best [list $worst ""]
    foreach name $candidates {
      set inst [$block_db findInst $name]
      set original [[$inst getMaster] getName]
      replace_cell $name [string map {_75t_L _75t_SL} $original]
      set trial [routed_gaps $clock]
      replace_cell $name $original
      set trial_late [tcl::mathfunc::max {*}[lmap {block gap} $trial {lindex $gap 0}]]
      set trial_early [tcl::mathfunc::max {*}[lmap {block gap} $trial {lindex $gap 1}]]
      if {$trial_early <= $balance_early_slow && $trial_late < [lindex $best 0] - 0.1} {
        set best [list $trial_late $name]
      }
    }
    lassign $best late name
    if {$name eq ""} {
      puts [format "balance routed: no swap helps, latest copy %.1f ps late at FF" $worst]
      break
    }
    set inst [$block_db findInst $name]
    set original [[$inst getMaster] getName]
    replace_cell $name [string map {_75t_L _75t_SL} $original]
    set candidates [lsearch -all -inline -not -exact $candidates $name]
    set gaps [routed_gaps $clock]
    puts [format "balance routed: %s %s to SLVT, latest copy now %.1f ps late at FF" $name $original $late]
  }
  dict for {block gap} $gaps {
    puts [format "balance routed: %s %s ends %.1f ps late at FF, %.1f ps early at SS" $block $clock {*}$gap]
  }
}

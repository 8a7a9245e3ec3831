# ============================================================================
# balance_blocks.tcl : partition clock pins against the top's registers
# ============================================================================

# The tree builder balances a partition by its view's insertion delay, and
# left one copy's registers 33 ps ahead of the top's (run flat-3). Here the
# mean arrival at each copy's registers, its clock pin's arrival plus the
# partition's own mean latency, is brought to the mean at the top's own
# registers, by cells in front of the pin or by the size of its driver.
# Arrivals are midway between early and late, at the slow corner.

proc mid_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "balance_blocks: no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Takes a cell out again, its loads back on its input's net.
proc take_out {cell} {
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      set input [$iterm getNet]
    }
  }
  set output [[$cell findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $cell} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}

proc block_lateness {pin clock corner latency target} {
  estimate_parasitics -placement
  return [expr {[mid_arrival $pin $clock $corner] + $latency - $target}]
}

set balance_corner slow
set latency_file [open [string map [list @CORNER@ $balance_corner] $::env(BLOCK_LATENCY)]]
set block_latency [dict create {*}[read $latency_file]]
close $latency_file

estimate_parasitics -placement
foreach clock $balance_clocks {
  set latency [dict get $block_latency $clock]
  set target [mean_clock_arrival $clock $balance_corner]
  foreach block $clock_blocks {
    set pin [get_pins $block/$clock]
    set early [expr {-[block_lateness $pin $clock $balance_corner $latency $target]}]
    puts [format "balance: %s %s %.1f ps ahead of the top's registers (mean %.1f ps)" $block $clock $early $target]

    # Each step takes the move that leaves the smallest gap: one more cell
    # of some size in front of the pin, or another size of the pin's driver.
    for {set step 0} {$step < 4 && $early > $balance_tolerance} {incr step} {
      set iterm [[ord::get_db_block] findITerm $block/$clock]
      set net [$iterm getNet]
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      set best [list $early none ""]
      set original [[$driver getMaster] getName]
      foreach cell $balance_cells {
        if {$cell eq $original} {
          continue
        }
        replace_cell [$driver getName] $cell
        set gap [expr {-[block_lateness $pin $clock $balance_corner $latency $target]}]
        if {abs($gap) < abs([lindex $best 0])} {
          set best [list $gap resize $cell]
        }
      }
      replace_cell [$driver getName] $original
      set name ${block}_${clock}_delay$step
      set added ""
      insert_buffer -load_pins [list $pin] -buffer_cell [lindex $balance_cells 0] -buffer_name $name -net_name $name
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set added [$other getInst]
        }
      }
      if {$added eq "" || [$added getName] eq [$driver getName]} {
        error "balance_blocks: no cell went in front of $block/$clock"
      }
      foreach cell $balance_cells {
        replace_cell [$added getName] $cell
        set gap [expr {-[block_lateness $pin $clock $balance_corner $latency $target]}]
        if {abs($gap) < abs([lindex $best 0])} {
          set best [list $gap insert $cell]
        }
      }
      lassign $best gap move cell
      switch $move {
        insert {
          replace_cell [$added getName] $cell
          [$iterm getNet] setSigType CLOCK
        }
        resize {
          take_out $added
          replace_cell [$driver getName] $cell
        }
        none {
          take_out $added
          break
        }
      }
      set early [expr {-[block_lateness $pin $clock $balance_corner $latency $target]}]
      puts [format "balance: %s %s %s %s, now %.1f ps ahead" $block $clock $move $cell $early]
    }
  }
}

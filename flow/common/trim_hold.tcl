# ============================================================================
# trim_hold.tcl : hold buffers off input paths that miss setup
# ============================================================================

# The tree stage mends hold at FF on placement estimates, and on the
# extracted layout some input paths then carry more hold buffers than FF
# needs and miss setup at SS. Each such path gives up hold buffers, from
# its register end, while its hold slack stays above trim_hold_margin and
# until its setup slack reaches trim_setup_margin. A bypassed buffer's load
# goes to the buffer's input net, whose wires are routed again.

# Needs: trim_hold_margin, trim_setup_margin, min_signal_layer,
# max_signal_layer, both corners loaded and the extracted wires read.

proc pin_delay {in_pin out_pin kind} {
  set delay 0.0
  foreach edge {rise fall} {
    set step [expr {[get_property $out_pin arrival_${kind}_$edge] - [get_property $in_pin arrival_${kind}_$edge]}]
    set delay [expr {max($delay, $step)}]
  }
  return $delay
}

set trim_block [ord::get_db_block]
set trim_count 0
set trim_nets [dict create]
global_route -start_incremental
set trim_paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
  -slack_max 0]

foreach path $trim_paths {
  set start [get_property $path startpoint]
  if {[llength [get_ports -quiet [get_full_name $start]]] == 0} {
    continue
  }
  set end [get_property $path endpoint]
  set room [expr {[get_property $end slack_min] - $trim_hold_margin}]
  set short [expr {$trim_setup_margin - [get_property $path slack]}]

  # Hold buffers with a single load, register end first
  set buffers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[catch {get_property $pin instance} inst] || [get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_full_name $inst]
    set cell [get_property $inst liberty_cell]
    if {[string match hold* $name] && [get_property $cell is_buffer]} {
      set buffers [linsert $buffers 0 $name]
    }
  }

  foreach name $buffers {
    if {$short <= 0} {
      break
    }
    set buffer [$trim_block findInst $name]
    set in_term [$buffer findITerm A]
    set out_term [$buffer findITerm Y]
    set in_net [$in_term getNet]
    set out_net [$out_term getNet]
    if {[llength [$out_net getITerms]] != 2 || [llength [$out_net getBTerms]] != 0} {
      continue
    }
    set hold_step [pin_delay [get_pins $name/A] [get_pins $name/Y] min]
    if {$room < $hold_step} {
      continue
    }
    if {$trim_count < 12} {
      puts [format "trim_hold: %s room %.1f short %.1f step %.1f" $name $room $short $hold_step]
    }
    set setup_step [pin_delay [get_pins $name/A] [get_pins $name/Y] max]
    set loads {}
    foreach term [$out_net getITerms] {
      if {$term ne $out_term} {
        lappend loads $term
      }
    }
    $in_term disconnect
    $out_term disconnect
    foreach load $loads {
      $load disconnect
      $load connect $in_net
    }
    odb::dbInst_destroy $buffer
    dict unset trim_nets [$out_net getName]
    odb::dbNet_destroy $out_net
    set room [expr {$room - $hold_step}]
    set short [expr {$short - $setup_step}]
    dict set trim_nets [$in_net getName] $in_net
    incr trim_count
  }
}
puts "trim_hold: $trim_count hold buffers bypassed on [dict size $trim_nets] input paths"

# Route the changed nets again
foreach net [dict values $trim_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
if {$trim_count > 0} {
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/trim.spef
  read_spef $results/trim.spef
}

# ============================================================================
# place.tcl : top placement with scan chains stitched
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan_stitch.tcl
source $::env(FLOW_DIR)/mau/settings.tcl

read_db $results/scan.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
hook place_start

# Each TP port joins its partition's pin across the margin at the die edge,
# which has no rows. A buffer on it would stand in the spine, far from both
# ends, so these nets are left as they are.
set straight {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match tp* [$bterm getName]]} {
    lappend straight [[$bterm getNet] getName]
  }
}
set_dont_touch [get_nets $straight]

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

# A quick wire-length placement gives the flops their places, then the chains
# are stitched along them and the cells placed afresh with the chains in.
global_placement -density $place_density
check_domains {core_clk ring_clk}
stitch_domain core_clk $scan_core_chains $scan_band
stitch_domain ring_clk $scan_ring_chains $scan_band

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

buffer_ports

# Setup repair would take port buffers out again and leave the port's wire
# bare, as on the chain from scan_in[36] to the L2 port fence (-136 ps in
# run route-4b), so each port buffer is kept, placed beside its pin and held.
# The L2 port's buffers join its fence at the die edge below instead, and
# their nets stay free for hold repair: kept, they drew 4,000 hold cells into
# the fill line's middle stage beside the keep-out (run trial-l).
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match l2_* [$bterm getName]] || ![string match scan_* [$bterm getName]]} {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
  set pin_box [$bterm getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr {max([$core xMin], min(([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMax] - $row_height))}]
  $inst setLocation $x $y
  lappend port_buffers $inst
}
detailed_placement
foreach inst $port_buffers {
  $inst setPlacementStatus FIRM
}
puts "port buffers: [llength $port_buffers] held beside their pins"

# The L2 port's buffers, and the inverters in a plain chain between a pin
# and its register, join the register in its fence at the die edge. Left
# out, an inverter on the register's output stands in the spine, and the
# port path crosses the channel twice.
set fence [[ord::get_db_block] findGroup l2_port]
set nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match l2_* [$bterm getName]]} {
    lappend nets [$bterm getNet]
  }
}
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
      $fence addInst $inst
      foreach pin [$inst getITerms] {
        set next [$pin getNet]
        if {$next ne "NULL" && $next ne $net && [llength [$next getITerms]] == 2} {
          lappend nets $next
        }
      }
    }
  }
}
puts "l2 fence: [llength [$fence getInsts]] instances"

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
hook place_repair

# Setup repair on the placed wires, clocks still ideal.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max > $results/place_timing.rpt
report_tns >> $results/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $results/place_timing.rpt
report_design_area >> $results/place_timing.rpt

# SLVT share of the level's cells, which must stay under 25%.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
}
set share [open $results/place_timing.rpt a]
puts $share [format "slvt share: %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $share

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# A global route after the results are saved tells whether the placement
# routes; its guides go no further.
file delete -force $results/place_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $results/place_congestion.rpt

# Timing again on the global routes, which know each wire's layer.
estimate_parasitics -global_routing
report_worst_slack -max > $results/place_timing_routed.rpt
report_tns >> $results/place_timing_routed.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $results/place_timing_routed.rpt

# ============================================================================
# channel.tcl : global route of the west channel at the floorplan
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/mau/settings.tcl

read_db $results/floorplan.odb
source $platform/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# A trial placement by wire length gives the route its pins; none of it is
# kept.
global_placement -density $place_density
file delete -force $results/channel_congestion.rpt
global_route -allow_congestion -congestion_report_file $results/channel_congestion.rpt

# ----------------------------------------------------------------------------
# Overflow in the west channel
# ----------------------------------------------------------------------------

# The channel runs from the west die edge to the keep-out's west edge, so
# that its mouth at the spine counts too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]
set partition [[ord::get_db] findMaster mau_tp]
lassign $keepout_centre across up
set east [expr {($across * $die_width - $keepout_side / 2 - $keepout_halo) * $dbu}]
set low  [expr {$block_margin * $dbu + [$partition getHeight]}]
set high [expr {[$die_box yMax] - $block_margin * $dbu - [$partition getHeight]}]

# Each marker of the congestion report is a gcell box with its overflow.
set markers 0
set inside 0
if {[file exists $results/channel_congestion.rpt]} {
  set report [open $results/channel_congestion.rpt]
  foreach line [split [read $report] \n] {
    if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} {
      incr markers
      if {$x0 * $dbu < $east && $x1 * $dbu > 0 && $y0 * $dbu < $high && $y1 * $dbu > $low} {
        incr inside
      }
    }
  }
  close $report
}

set lines [list \
  [format "west channel: x 0 to %.3f um, y %.3f to %.3f um" [expr {$east / $dbu}] [expr {$low / $dbu}] [expr {$high / $dbu}]] \
  "congestion markers: $markers on the die, $inside in the west channel"]
puts [join $lines \n]
set summary [open $results/channel.rpt w]
puts $summary [join $lines \n]
close $summary
if {$inside > 0} {
  error "global route overflows in the west channel ($inside markers)"
}

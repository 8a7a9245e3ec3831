# ============================================================================
# floorplan.tcl : top outline, partitions, banks, keep-out, pins and grid
# ============================================================================

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/floorplan_procs.tcl
source $::env(FLOW_DIR)/mau/settings.tcl

read_verilog $::env(NETLIST)
link_design mau
source $platform/setRC.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# The sensor's square and its halo take no cells, no rows and no wires below
# M8, so the blockages go in before the taps and the grid.
lassign $keepout_centre across up
set reach [expr {$keepout_side / 2 + $keepout_halo}]
set keepout [list [expr {$across * $die_width - $reach}] [expr {$up * $die_height - $reach}] \
                  [expr {$across * $die_width + $reach}] [expr {$up * $die_height + $reach}]]
create_blockage -region $keepout
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $keepout {expr {int(round($value * $dbu))}}] kx0 ky0 kx1 ky1
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $kx0 $ky0 $kx1 $ky1
}

# The rows are cut around it, one row clear, or taps and the rails along
# the rows' edges would land inside.
cut_rows_in $keepout

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

set partition [[ord::get_db] findMaster mau_tp]
set block_width  [expr {[$partition getWidth] / double($dbu)}]
set block_height [expr {[$partition getHeight] / double($dbu)}]
set right [expr {$die_width - $block_margin - $block_width}]
set upper [expr {$die_height - $block_margin - $block_height}]
set corners [dict create \
  northwest [list $block_margin $upper] northeast [list $right $upper] \
  southwest [list $block_margin $block_margin] southeast [list $right $block_margin]]
# The partitions stand outside the core, where the macro placer refuses
# them, so they are placed through the database.
foreach {inst orient corner} $partitions {
  set placed [$block findInst $inst]
  lassign [dict get $corners $corner] x y
  $placed setOrient $orient
  $placed setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
  $placed setPlacementStatus FIRM
}

# The spine between the west and east pairs, and the channel between the
# two partitions of each side.
set spine_west  [expr {$block_margin + $block_width}]
set spine_east  $right
set channel_low [expr {$block_margin + $block_height}]
set channel_high $upper

# The channels are plain: they carry the wires of the L2 port (west) and of
# the ring and control ports (east). A soft blockage keeps the placer's bulk
# out of them, so that spine logic does not spill in and take their few
# tracks, while the port buffers and the repeaters of their long wires may
# still stand there. The strip between the west channel's mouth and the
# keep-out gets no rows, so the L2 port's registers stand south of the
# keep-out, where the channel's wires can turn.
create_blockage -soft -region [list [expr {$core_margin + $l2_fence_length}] $channel_low $spine_west $channel_high]
create_blockage -soft -region [list $spine_east $channel_low [expr {$die_width - $core_margin}] $channel_high]

# The L2 port registers stand at the die-edge end of the west channel, in a
# fence: the fill's port registers (valid, tag, data), the request outputs
# and the credits. Their port paths have 45% of the period, and the paths
# between them and the spine a whole period, so the long run through the
# channel goes to the latter.
set fence [odb::dbRegion_create $block l2_port]
odb::dbBox_create $fence [expr {int($core_margin * $dbu)}] [expr {int(ceil($channel_low * $dbu))}] \
  [expr {int(($core_margin + $l2_fence_length) * $dbu)}] [expr {int($channel_high * $dbu)}]
$fence setRegionType INCLUSIVE
set members [odb::dbGroup_create $fence l2_port]
foreach inst [$block getInsts] {
  if {[regexp {^u_l2\.(fill_(data|tag|valid)_port|l2_req_|l2_fill_credit|credit_in)} [$inst getName]]} {
    $members addInst $inst
  }
}
puts "l2 fence: [llength [$members getInsts]] instances"

# The keep-out faces 7 of the channel's 10 um at its mouth, so the fill
# line's 256 wires must leave through the 3 um below the keep-out and the
# corridor beside it. Its middle stage is fenced in two bands beside the
# keep-out, the upper pins' bits to the north and the rest to the south, so
# that the wires split between the two ways round it without crossing.
lassign $keepout keepout_west keepout_south keepout_east keepout_north
set middle_west [expr {$spine_west + $l2_middle_gap}]
set bands [list \
  l2_middle_north [list $middle_west [expr {$keepout_north + $l2_middle_gap}] \
                     $keepout_east [expr {$keepout_north + $l2_middle_gap + $l2_middle_depth}]] \
  l2_middle_south [list $middle_west [expr {$keepout_south - $l2_middle_gap - $l2_middle_depth}] \
                     $keepout_east [expr {$keepout_south - $l2_middle_gap}]]]
foreach {name box} $bands {
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {expr {int(round($value * $dbu))}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  set band($name) [odb::dbGroup_create $region $name]
}
foreach inst [$block getInsts] {
  if {[regexp {^u_l2\.fill_data_middle\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} {
    $band([expr {$bit < $l2_middle_north_bits ? "l2_middle_north" : "l2_middle_south"}]) addInst $inst
  }
}
puts "l2 middle: [llength [$band(l2_middle_north) getInsts]] north, [llength [$band(l2_middle_south) getInsts]] south"

set corridor [list $spine_west $channel_low $keepout_west $keepout_north]
cut_rows_in $corridor

# The corner of u_tp2 below the mouth takes its ring and response pins and
# the corridor's wires turning south, so cells are kept out of it.
cut_rows_in [list $spine_west [expr {$keepout_south - 20.0}] $middle_west $channel_low]

# The wires that pass the keep-out and turn along its east side crowd its
# eastern corners, where the halo already takes tracks, so cells are kept
# out of both corners too.
foreach corner_y [list $keepout_south $keepout_north] {
  cut_rows_in [list $keepout_east [expr {$corner_y - $keepout_corner}] \
    [expr {$keepout_east + $keepout_corner}] [expr {$corner_y + $keepout_corner}]]
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# A row of three banks is the west channel, which the west partitions'
# relays take, a bank facing east and a bank facing west across a shared pin
# channel, a bank facing east back to back with the second, and the east
# channel, which that bank shares with the east partitions' relays. The
# two-bank row keeps the eastern pair, east of the keep-out. The channels
# take the width left by the three columns in the shares 2 : 4 : 3.
set line_width  33.250
set line_height 84.000
set tag_width   14.630
set tag_height  6.000
set back_gap    0.540
set channels [expr {$spine_east - $spine_west - 3 * $line_width - $back_gap}]
set column_west   [snap [expr {$spine_west + $channels * 2 / 9}] 0.054]
set column_middle [snap [expr {$column_west + $line_width + $channels * 4 / 9}] 0.054]
set column_east   [snap [expr {$column_middle + $line_width + $back_gap}] 0.054]

# Each bank's tag ways form a 2 x 2 block in its own column, on the side of
# the line array that faces the middle of the die. The way beside the line
# array's pin edge faces the same way, and the other faces the column's back.
# The two ways stand back to back with the line arrays' gap between them,
# since their obstructions reach their edges on M1 to M4.
proc place_bank {bank x orient line_y tags_y} {
  global line_width tag_width back_gap
  set tag_step [snap_up [expr {$tag_width + $back_gap}] 0.054]
  place_macro -macro_name [lindex $bank 0] -location [list $x $line_y] -orientation $orient
  if {$orient eq "R0"} {
    set places [list [list $x R0] [list [expr {$x + $tag_step}] MY]]
  } else {
    set flush [snap [expr {$x + $line_width - $tag_width}] 0.054]
    set places [list [list $flush MY] [list [expr {$flush - $tag_step}] R0]]
  }
  set way 0
  foreach tag [lrange $bank 1 end] {
    lassign [lindex $places [expr {$way % 2}]] tag_x tag_orient
    place_macro -macro_name $tag -location [list $tag_x [lindex $tags_y [expr {$way / 2}]]] \
      -orientation $tag_orient
    incr way
  }
}

# Bank b holds its line array and its tag ways, found by the first index in
# their instance names.
set banks {}
foreach inst [instances_of fakeram7_256x256] {
  regexp {\[([0-9]+)\\?\]} $inst -> index
  dict set banks $index [list $inst]
}
foreach inst [instances_of fakeram7_64x28] {
  regexp {\[([0-9]+)\\?\]} $inst -> index
  dict lappend banks $index $inst
}

# Rows from the south: banks 0 to 2, banks 3 and 4, banks 5 to 7. The
# macros sit on a 2.16 um pitch so that their M4 pins land on tracks.
set pitch 2.16
set south_line [snap_up $core_margin $pitch]
set south_tags [list [snap_up [expr {$south_line + $line_height}] $pitch]]
lappend south_tags [snap_up [expr {[lindex $south_tags 0] + $tag_height}] $pitch]
set north_line [snap [expr {$die_height - $core_margin - $line_height}] $pitch]
set north_tags [list [snap [expr {$north_line - $tag_height}] $pitch]]
lappend north_tags [snap [expr {[lindex $north_tags 0] - $tag_height}] $pitch]
set middle_height [expr {$line_height + 2 * $tag_height + $pitch}]
set middle_tags [list [snap [expr {$die_height / 2 - $middle_height / 2}] $pitch]]
lappend middle_tags [snap_up [expr {[lindex $middle_tags 0] + $tag_height}] $pitch]
set middle_line [snap_up [expr {[lindex $middle_tags 1] + $tag_height}] $pitch]

set rows [list \
  [list 0 $column_west MY $south_line $south_tags] \
  [list 1 $column_middle R0 $south_line $south_tags] \
  [list 2 $column_east MY $south_line $south_tags] \
  [list 3 $column_middle R0 $middle_line $middle_tags] \
  [list 4 $column_east MY $middle_line $middle_tags] \
  [list 5 $column_west MY $north_line $north_tags] \
  [list 6 $column_middle R0 $north_line $north_tags] \
  [list 7 $column_east MY $north_line $north_tags]]
foreach row $rows {
  lassign $row index x orient line_y tags_y
  place_bank [dict get $banks $index] $x $orient $line_y $tags_y
}
foreach inst [concat [instances_of fakeram7_256x256] [instances_of fakeram7_64x28]] {
  [$block findInst $inst] setPlacementStatus FIRM
}

# Bank 3's pin edge faces the keep-out across the corridor that also takes
# the wires past the keep-out, so a strip along that edge has no rows, and
# the router reaches the pins from it.
cut_rows_in [list [expr {$column_middle - $pin_edge_clearance}] $middle_line $column_middle \
  [expr {$middle_line + $line_height}]]

# ----------------------------------------------------------------------------
# Pins, texture processor ports
# ----------------------------------------------------------------------------

# Each TP port stands on the die edge straight over its partition's pin.
foreach bterm [$block getBTerms] {
  if {![string match tp* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "mau_tp"} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {[$box yMin] > $die_height * $dbu / 2 ? $die_height : 0}]
      place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $y] -force_to_die_boundary
    }
  }
}

# ----------------------------------------------------------------------------
# Pins, L2 fabric, ring, clocks and test
# ----------------------------------------------------------------------------

# The west channel holds the L2 port alone, on M4 and M6 at one track, four
# ports of seven on M4 since it has that share of the tracks.
set l2_ports [ports_matching l2_*]
set on_m4 {}
set on_m6 {}
set index 0
foreach port $l2_ports {
  if {$index % 7 in {0 2 4 6}} {
    lappend on_m4 $port
  } else {
    lappend on_m6 $port
  }
  incr index
}
place_edge_pins $on_m4 west M4 [expr {$channel_high - 0.1}] [expr {$channel_low + 0.1}]
place_edge_pins $on_m6 west M6 [expr {$channel_high - 0.1}] [expr {$channel_low + 0.1}]

# The east channel brings the ring, its clock and the clock, reset and test
# controls, which all reach the partitions' spine edges.
set east_ports [concat [ports_matching ring_in_*] [ports_matching ring_out_*] \
                  ring_clk ring_rst_n core_clk core_rst_n scan_en test_mode]
place_edge_pins $east_ports east M4 [expr {$channel_high - 0.5}] [expr {$channel_low + 0.5}]

# Each partition's chains leave its spine edge at the corner on the die
# edge, so their ports stand on the die edge in the pin channel beside that
# corner. The top's own chains take the south end of the middle channel.
foreach {inst orient corner} $partitions {
  regexp {([0-9]+)$} $inst -> index
  set chains [concat [bits scan_in [expr {8 * $index}] [expr {8 * $index + 7}]] \
                     [bits scan_out [expr {8 * $index}] [expr {8 * $index + 7}]]]
  set edge [expr {[string match north* $corner] ? "north" : "south"}]
  if {[string match *west $corner]} {
    place_edge_pins $chains $edge M5 [expr {$spine_west + 1.0}] [expr {$column_west - 1.0}]
  } else {
    place_edge_pins $chains $edge M5 [expr {$column_east + $line_width + 1.0}] [expr {$spine_east - 1.0}]
  }
}
set top_chains [concat [bits scan_in 32 39] [bits scan_out 32 39]]
place_edge_pins $top_chains south M5 [expr {$column_west + $line_width + 1.0}] [expr {$column_middle - 1.0}]

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 and M6 straps for the top's own cells, M7 straps over the
# whole die, and the M8 and M9 mesh that the bumps feed.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 5.4 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The partitions' M6 supply pins take vias from the M7 straps that cross them.
define_pdn_grid -name partitions -macro -cells mau_tp -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# The memories' M4 supply bars take vias from the M5 straps that cross them.
define_pdn_grid -name memories -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid memories -layers {M4 M5}

# The corridor holds no rows, so straps there would feed nothing and only
# take the tracks that the L2 wires turn in. Obstructions keep pdngen's M5
# and M6 out of it and are removed once the grid is built.
lassign [lmap value $corridor {expr {int(round($value * $dbu))}}] x0 y0 x1 y1
set strap_gaps {}
foreach layer {M5 M6} {
  lappend strap_gaps [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1]
}

pdngen

foreach gap $strap_gaps {
  odb::dbObstruction_destroy $gap
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# Each rail's pads stand on a square grid at the bump pitch, the VSS grid
# offset by half a pitch in both directions, where the whole pad lies on the
# die. A pad feeds the M9 straps of its net under it, at three points along
# each, which the IR analysis takes as its sources.
set feeds [open $results/bumps.toml w]
puts $feeds "# [string repeat = 76]"
puts $feeds "# mau_bumps.toml : supply feed points of the top, generated"
puts $feeds "# [string repeat = 76]"
puts $feeds ""
puts $feeds "# Written by the top's floorplan stage (flow/mau/floorplan.tcl) and copied"
puts $feeds "# here by make bumps."
puts $feeds "\[power\]"
foreach net_name {VDD VSS} offset [list 0 [expr {$bump_pitch / 2}]] {
  set net [$block findNet $net_name]
  set points {}
  set last_x [expr {$die_width - $bump_pad / 2}]
  set last_y [expr {$die_height - $bump_pad / 2}]
  for {set x [expr {$bump_pitch / 2 + $offset}]} {$x <= $last_x} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$bump_pitch / 2 + $offset}]} {$y <= $last_y} {set y [expr {$y + $bump_pitch}]} {
      set reach [expr {$bump_pad / 2 * $dbu}]
      foreach swire [$net getSWires] {
        foreach strap [$swire getWires] {
          if {[$strap isVia] || [[$strap getTechLayer] getName] ne "M9"} {
            continue
          }
          set middle [expr {([$strap xMin] + [$strap xMax]) / 2.0}]
          if {abs($middle - $x * $dbu) <= $reach - ([$strap xMax] - [$strap xMin]) / 2.0} {
            foreach step {-0.4 0 0.4} {
              lappend points [format {["M9", %.3f, %.3f]} [expr {$middle / $dbu}] \
                                [expr {$y + $step * $bump_pad / 2}]]
            }
          }
        }
      }
    }
  }
  puts $feeds "sources.$net_name = \[[join $points ", "]\]"
  puts "bumps: [expr {[llength $points] / 3}] feeds of $net_name"
}
close $feeds

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
write_db $results/floorplan.odb
write_def $results/floorplan.def

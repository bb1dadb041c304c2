# ----------------------------------------------------------------------------
# floorplan.tcl : rowan_dm outline, partition row, south strip, pins and grid
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set partitions [concat [macro_insts dm_cluster] [macro_insts dm_hub]]
set hub [lindex $partitions end]
if {[llength $partitions] != 5 || [$hub getName] ne "u_hub"} {
  error "floorplan: expected u_cluster0 to u_cluster3 and u_hub, found [llength $partitions] partitions"
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# M7 straps
# The straps fall every m7_pitch at the same place in every partition, so one
# set of landing points on the M6 supply pins serves each partition's own IR run.
set m7_pitch   5.4
set m7_landing 2.7

# Outline
# The clusters repeat at a whole number of M7 pitches, which sets the channel
# between 10 and 12 um. The row then sets the width, the 3:1 aspect the height,
# and the partitions share one south line, so their pins face the strip.
set cluster_width [macro_width [lindex $partitions 0]]
set period [expr {ceil(($cluster_width + $channel) / $m7_pitch) * $m7_pitch}]
set channel_used [expr {$period - $cluster_width}]
if {$channel_used > $channel_limit} {
  error [format "floorplan: channel of %.3f um over the %.1f um limit" $channel_used $channel_limit]
}
set row_x [snap $edge_margin $block_grid]
set partition_height 0.0
foreach inst $partitions {
  set partition_height [expr {max($partition_height, [macro_height $inst])}]
}
set die_width [snap [expr {$row_x + 4 * $period + [macro_width $hub] + $edge_margin}] $block_grid]
set die_height [snap [expr {$die_width / $width_over_height}] $row_height_grid]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_asap7_tracks

# Partition row
set row_y [snap [expr {$die_height - $edge_margin - $partition_height}] $block_grid]
foreach inst $partitions index {0 1 2 3 4} {
  $inst setOrient R0
  $inst setLocation [dbu [expr {$row_x + $index * $period}]] [dbu $row_y]
  $inst setPlacementStatus FIRM
}

# South strip and port rows
# Rows stay below the row of partitions and its channel, so the top's own
# cells, the link stages and the clock trunk are all placed in the strip. The
# margin above the hub keeps rows of its own for the fec and syn port buffers,
# which otherwise sat in the strip and sent 260 nets over the hub and back
# (one M7 short in R15).
set strip_top [expr {floor(($row_y - $channel) / $row_height_grid) * $row_height_grid}]
set hub_x [expr {$row_x + 4 * $period}]
set hub_top [expr {$row_y + [macro_height $hub]}]
set port_rows_x [snap $hub_x $site_width]
set port_rows_y [expr {ceil(($hub_top + $macro_halo) / $row_height_grid) * $row_height_grid}]
set port_rows_sites [expr {int(($die_width - $core_margin - $port_rows_x) / $site_width)}]
set port_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [dbu $strip_top]} {
    continue
  }
  if {[$box yMin] >= [dbu $port_rows_y]} {
    odb::dbRow_create $block port_row_[incr port_rows] [$row getSite] [dbu $port_rows_x] [$box yMin] \
      [$row getOrient] HORIZONTAL $port_rows_sites [[$row getSite] getWidth]
  }
  odb::dbRow_destroy $row
}
puts [format "floorplan: die %.3f x %.3f um, channel %.3f um, strip %.3f um high, %d port rows" \
  $die_width $die_height $channel_used [expr {$strip_top - $core_margin}] $port_rows]

# Pins
# clk enters at the south-west corner, where the trunk starts. fec and syn
# ports stand exactly in line with the hub's own pins, so each crosses the edge
# margin on one straight wire.
place_pin -pin_name clk -layer M5 -location [list [expr {$core_margin + 0.012}] 0] -pin_size {0.024 0.2} \
  -force_to_die_boundary
foreach port [get_ports {fec_* syn_*}] {
  set name [get_full_name $port]
  set box [[$hub findITerm $name] getBBox]
  if {[string match fec_* $name]} {
    set location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] $die_height]
    set layer M5
    set size {0.024 0.2}
  } else {
    set location [list $die_width [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set layer M4
    set size {0.2 0.024}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}
constrain_pins
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

# Scan flops and taps
swap_scan_flops $scan_enable $scan_exclude
insert_taps $macro_halo

# Grid
# The strip has the partitions' own grid. M7 straps cross every partition and
# land on its M6 supply pins, and M8 and M9 mesh the whole die.
# M5 and M6 straps stop at the strip and the port rows, held there by
# blockages while the grid is built.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set holds {}
foreach layer {M5 M6} {
  set layer [[ord::get_db_tech] findLayer $layer]
  lappend holds [odb::dbObstruction_create $block $layer \
    0 [dbu [expr {$strip_top + 0.5}]] [dbu [expr {$port_rows_x - 0.5}]] [dbu $die_height]]
  lappend holds [odb::dbObstruction_create $block $layer \
    [dbu [expr {$port_rows_x - 0.5}]] [dbu [expr {$strip_top + 0.5}]] [dbu $die_width] [dbu [expr {$port_rows_y - 0.5}]]]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
set m7_offset [expr {fmod($row_x + $m7_landing - $core_margin, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $mesh_pitch -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {dm_cluster dm_hub}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
foreach hold $holds {
  odb::dbObstruction_destroy $hold
}

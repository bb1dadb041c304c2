# ----------------------------------------------------------------------------
# floorplan.tcl : dm_cluster outline, memories, pins, taps and grid
# ----------------------------------------------------------------------------

# Outline
if {[info exists frozen_core]} {
  lassign $frozen_core core_width core_height
} else {
  lassign [core_size $utilization $aspect $width_step $width_gap] core_width core_height
}
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_asap7_tracks

# Payload buffers
# Each buffer sits at mid-height of its engine's quadrant, flush with the west or
# east core edge, with its pin edge facing into the quadrant. The engines follow
# their buffers in placement: 0 south-west, 1 north-west, 2 north-east, 3 south-east.
set buffers [macro_insts fakeram7_64x21]
if {[llength $buffers] != 4} {
  error "floorplan: expected 4 payload buffers, found [llength $buffers]"
}
set buffer_width [macro_width [lindex $buffers 0]]
set buffer_height [macro_height [lindex $buffers 0]]
set quadrant_low [expr {round(($core_height / 4 - $buffer_height / 2) / $row_height_grid) * $row_height_grid}]
set quadrant_high [expr {round((3 * $core_height / 4 - $buffer_height / 2) / $row_height_grid) * $row_height_grid}]
set east_x [expr {$core_width - $buffer_width}]
foreach buffer $buffers {x y orient} [list \
  0       $quadrant_low  MY \
  0       $quadrant_high MY \
  $east_x $quadrant_high R0 \
  $east_x $quadrant_low  R0] {
  place_macro_in_core $buffer $x $y $orient
}

# Composition table
# Flush with the south edge just west of the clock pin, pins facing east to the
# cfg and link registers in the middle of the south edge.
set table [macro_insts fakeram7_64x28]
set table_x [expr {round(($core_width / 2 - 2.0 - [macro_width $table]) / $site_width) * $site_width}]
place_macro_in_core $table $table_x 0 MY

# Pins
# Every signal and the clock enter on the south edge. The clock pin is fixed at the
# middle, where the cluster's tree starts.
set die_mid [expr {round($die_width / 2 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $die_mid 0] -pin_size {0.024 0.2} -force_to_die_boundary
constrain_pins
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]

# Scan flops, taps and grid
swap_scan_flops $scan_enable $scan_exclude
insert_taps $macro_halo
partition_grid 0.96 0.3

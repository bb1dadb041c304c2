# ----------------------------------------------------------------------------
# run_eco.tcl : functional ECO on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/lib/stages.tcl
source $flow_dir/lib/eco.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
set_stage_threads

# Start
# The base revision's final database, copied into this build as eco_start.
load_corner_stage eco_start
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set start_cells [dict get [area_summary] cells]
set start_places {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set start_places [$inst getName] [$inst getLocation]
}
remove_fillers

# Edits
# The global router keeps its view of the start, so that only the nets the
# edits touch are routed anew.
global_route -start_incremental
source $flow_dir/$level/eco.tcl

# Placement
# Only the new cells are placed. Everything of the start stays where it was.
eco_legalize
check_placement -verbose

# Counts against the start, which the change limit bounds
set added [llength $eco_cells]
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    incr moved
  }
}
set changed_share [expr {double($added + $moved) / $start_cells}]
puts [format "eco: %d cells added, %d moved, %.3f %% of %d" $added $moved [expr {100 * $changed_share}] $start_cells]
if {$changed_share > $eco_change_limit} {
  error [format "eco: %.3f %% of the cells changed, over the limit of %.1f %%" \
    [expr {100 * $changed_share}] [expr {100 * $eco_change_limit}]]
}

# Routing
# The touched nets lose their wires and are routed again, first globally for
# their guides, then in detail. Every other wire stays as it was.
eco_clear_wires
global_route -end_incremental -congestion_report_file $build_dir/reports/eco.congestion.rpt
estimate_parasitics -global_routing
report_stage eco_global [list cells_added $added cells_moved $moved nets_rerouted [llength $eco_nets]]

detailed_route -output_drc $build_dir/reports/eco.drc.rpt \
  -bottom_routing_layer [lindex $routing_layers 0] -top_routing_layer [lindex $routing_layers 1] \
  -verbose 1
set markers [drc_marker_count $build_dir/reports/eco.drc.rpt]

# The routed database before fill, from which the views are written
save_stage 5_route

# Fill and outputs
filler_placement $filler_masters
global_connect
check_placement -verbose
save_stage 6_final
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

# Reports on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_area 6_final
report_clock_summary 6_final
report_stage 6_final [list drc_markers $markers cells_added $added cells_moved $moved \
  nets_rerouted [llength $eco_nets]]

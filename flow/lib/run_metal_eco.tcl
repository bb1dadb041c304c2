# ----------------------------------------------------------------------------
# run_metal_eco.tcl : metal-only ECO on spare cells of a routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/lib/stages.tcl
source $flow_dir/lib/eco.tcl
source $flow_dir/lib/spare_eco.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
set_stage_threads

# Start
# The base's final database, fill included, copied into this build as
# eco_start. No cell is added, removed, moved or resized, so fill stays.
load_corner_stage eco_start
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_layers -]
set start_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Edits
global_route -start_incremental
source $flow_dir/$level/$::env(ECO_FILE)

# The cells as they started, each of them
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $now} {
    lappend changed $name
  }
}
if {[llength $changed] > 0 || [llength [[ord::get_db_block] getInsts]] != [dict size $start_cells]} {
  error "eco: cells changed in a metal-only ECO: [lrange $changed 0 4]"
}
puts "eco: [llength $eco_spares_used] spares taken, [llength $eco_nets] nets to route, no cell changed"

# Routing
# The touched nets lose their wires and are routed again, first globally for
# their guides, then in detail.
eco_clear_wires
global_route -end_incremental -congestion_report_file $build_dir/reports/eco.congestion.rpt
detailed_route -output_drc $build_dir/reports/eco.drc.rpt \
  -bottom_routing_layer [lindex $routing_layers 0] -top_routing_layer [lindex $routing_layers 1] \
  -verbose 1
set markers [drc_marker_count $build_dir/reports/eco.drc.rpt]

# Outputs
# The views are written from 5_route, which here is the final database.
global_connect
save_stage 6_final
write_db $build_dir/5_route.odb
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v
write_spare_use $build_dir/reports/eco.spares.rpt

# Reports on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_area 6_final
report_clock_summary 6_final

# The top reads a partition's latency from its routed run's report.
report_clock_summary 5_route
report_stage 6_final [list drc_markers $markers cells_added 0 cells_moved 0 \
  spares_used [llength $eco_spares_used] nets_rerouted [llength $eco_nets]]

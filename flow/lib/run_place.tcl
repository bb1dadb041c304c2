# ----------------------------------------------------------------------------
# run_place.tcl : global placement, scan chains, repair, detailed placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/$level/setup.tcl
file mkdir $build_dir/reports

load_stage 2_floorplan
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]

# First placement, pins and chains
global_placement -skip_io -density $place_density
if {[llength $pin_edges] > 0} {
  constrain_pins
  place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]
}
global_placement -routability_driven -density $place_density

# Spare cells
# Fixed in the emptiest bins of the first placement and ahead of the chains,
# so that their flops join a chain and then a clock leaf.
if {[info exists spare_fields]} {
  source $flow_dir/lib/spares.tcl
  insert_spare_fields [spare_field_points $spare_fields $macro_halo] $spare_clock $scan_enable \
    $macro_halo $build_dir/reports/3_place.spares.rpt
}

# Chains are stitched before the first timing-driven step. Stitched after it,
# the edited netlist crashed the repair that followed.
stitch_scan_chains $scan_chains $scan_exclude $scan_limit $build_dir/reports/3_place.scan.rpt
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Repair and legalize
# The scan enable is constant in both modes and repair skips it, so its tree
# is sized apart (its slew was 342 ps against 320 in R14).
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
strengthen_enable_tree $scan_enable
detailed_placement

# Setup repair and the threshold swap, where the level asks for them here
if {[info exists place_setup_repair]} {
  source $flow_dir/lib/stages.tcl
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
  swap_vt_by_slack 3_place
  detailed_placement
}
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
report_timing_summary 3_place
save_stage 3_place
check_slvt_cap 3_place

# Congestion estimate
tee -file $build_dir/reports/3_place.route.rpt [list global_route -allow_congestion -verbose \
  -congestion_report_file $build_dir/reports/3_place.congestion.rpt]

# ----------------------------------------------------------------------------
# run_final.tcl : fill, supply connections, final DEF, netlist and reports
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/lib/stages.tcl
source $flow_dir/$level/setup.tcl
source $flow_dir/$level/clock.tcl
set_stage_threads

load_corner_stage 5_route

# Fill
# Fillers alone, because decap cells placed after routing can break spacing to
# the wires.
filler_placement $filler_masters

# The floorplan's supply rules are kept in the database.
global_connect
check_placement -verbose

# Outputs
save_stage 6_final
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

# Reports on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_area 6_final
report_clock_summary 6_final
report_stage 6_final

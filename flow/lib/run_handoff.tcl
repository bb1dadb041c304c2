# ----------------------------------------------------------------------------
# run_handoff.tcl : bank abstract, bank timing model or level SPEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl

# The top of revision B reads the revised cluster's views in place of the
# base ones that its setup names.
if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) ne ""} {
  set block_views $::env(PARTITION_VIEWS)
}

set view   $::env(VIEW)
set output $::env(OUTPUT)
file mkdir [file dirname $output]

# Abstract
if {$view eq "lef"} {
  read_technology
  read_db $build_dir/5_route.odb
  write_abstract_lef -bloat_occupied_layers $output
  exit
}

# Timing model
# One corner a session, so that no other corner's delays reach the model.
# The clocks are propagated, so that it carries the tree's own latency.
if {$view eq "liberty"} {
  set corner $::env(CORNER)
  read_technology
  read_timing $corner
  read_db $build_dir/5_route.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set_wire_values
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  write_timing_model -library_name ${level}_$corner -cell_name $level $output
  exit
}

# Parasitics
# The kit gives a single set of extraction rules, so every corner shares
# this one SPEF.
if {$view eq "spef"} {
  read_technology
  read_db $build_dir/6_final.odb
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $output
  exit
}

error "handoff: no view named $view"

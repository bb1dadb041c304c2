# ----------------------------------------------------------------------------
# memory_paths.tcl : worst SS paths into and out of each memory
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/$level/setup.tcl

read_technology
read_timing ss
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set out [open $::env(MEMORY_REPORT) w]
proc line {text} {
  upvar out out
  puts $out $text
  puts $text
}

# The memories' views are typical only, so every slack here is an estimate.
# The constraints derate their cells by 1.10 late and 0.90 early.
line [format "%-44s %-20s %-6s %-5s %9s  %s" memory macro side check slack "other end"]
set count 0
foreach inst [macro_insts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set cell [get_cells $name]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  foreach {side pins option} [list in $inputs -to out $outputs -through] {
    if {[llength $pins] == 0} {
      continue
    }
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths $option $pins -path_delay $delay -group_path_count 1]
      if {[llength $paths] == 0} {
        line [format "%-44s %-20s %-6s %-5s %9s  no constrained path" $name $master $side $check -]
        continue
      }
      set path [lindex $paths 0]
      set other [expr {$side eq "in" ? [get_full_name [$path startpoint]] : [get_full_name [$path endpoint]]}]
      line [format "%-44s %-20s %-6s %-5s %9.1f  %s" $name $master $side $check \
        [sta::time_sta_ui [$path slack]] $other]
      incr count
    }
  }
}
if {$count == 0} {
  error "memory_paths: no memory path found"
}
close $out

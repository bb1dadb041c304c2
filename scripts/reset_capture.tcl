# ----------------------------------------------------------------------------
# reset_capture.tcl : reset pin to the flop after each capture flop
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

# The asynchronous arcs are off by default. With them on, a reset's fall at
# the pin is timed through the capture flop's reset-to-output arc to the next
# flop, and the port's max_delay ignores clock latency, so the slack gives
# the time from the fall to that flop's setup.
set sta_preset_clear_arcs_enabled 1

set out [open $::env(RESET_REPORT) w]
puts $out [format "%-10s %-24s %8s  %s" port synchronizer "time ps" endpoint]
set count 0
foreach {port sync} {rst_n u_core_reset_sync rst_n u_reg_core_reset_sync
                     reg_rst_n u_core_reg_reset_sync reg_rst_n u_reg_reset_sync} {
  set pins [get_pins -quiet u_regport.$sync.second_stage*/QN]
  if {[llength $pins] == 0} {
    error "reset_capture: no capture flop in u_regport.$sync"
  }
  set paths [find_timing_paths -from [get_ports $port] -through $pins -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "reset_capture: no path from $port through u_regport.$sync"
  }
  set path [lindex $paths 0]
  set time [expr {[sta::time_sta_ui [$path data_arrival_time]] + [sta::time_sta_ui [$path margin]]}]
  puts $out [format "%-10s %-24s %8.1f  %s" $port $sync $time [get_full_name [$path endpoint]]]
  incr count
}
close $out
puts [read [open $::env(RESET_REPORT)]]

# ----------------------------------------------------------------------------
# level_paths.tcl : worst paths into the mapper's level table
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/$level/setup.tcl

set corner $::env(CORNER)
set database [expr {[info exists ::env(LEVEL_DATABASE)] ? $::env(LEVEL_DATABASE) : "$build_dir/6_final.odb"}]
read_technology
read_timing $corner
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set out [open $::env(LEVEL_REPORT) w]
proc line {text} {
  upvar out out
  puts $out $text
  puts $text
}

# Setup at SS and hold at FF, the worst path to each table entry
set check [expr {$corner eq "ff" ? "hold" : "setup"}]
set delay [expr {$corner eq "ff" ? "min" : "max"}]
line "$level $corner $check, [file tail $database]"
line [format "%-10s %9s %6s  %-48s %s" entry slack levels startpoint endpoint]
set worst ""
for {set entry 0} {$entry < 8} {incr entry} {
  set pins [get_pins -quiet "u_mapper.level_table\\\[$entry\\\]*/D"]
  if {[llength $pins] != 8} {
    error "level_paths: entry $entry has [llength $pins] table flops, expected 8"
  }
  set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    error "level_paths: no constrained path into entry $entry"
  }
  set path [lindex $paths 0]
  set slack [sta::time_sta_ui [$path slack]]
  set cells [expr {[llength [[$path path] pins]] / 2}]
  line [format "%-10s %9.1f %6d  %-48s %s" "entry $entry" $slack $cells \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
line [format "worst %.1f ps" $worst]
close $out

# Worst path in full, for the record
report_checks -to [get_pins "u_mapper.level_table*/D"] -path_delay $delay -fields {fanout cap slew} -digits 1

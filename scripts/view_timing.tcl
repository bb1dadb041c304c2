# ----------------------------------------------------------------------------
# view_timing.tcl : top on its partition views, paths across their pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/$level/setup.tcl
source [file join [file dirname [info script]] boundary_paths.tcl]

set corner  $::env(CORNER)
set out_dir $::env(VIEW_OUT)
set report  $out_dir/$corner.paths.rpt
set summary $out_dir/$corner.summary.rpt
file mkdir $out_dir
file delete $report $summary

proc summary_line {text} {
  global summary
  puts $text
  set out [open $summary a]
  puts $out $text
  close $out
}

# One corner a session, as the views were written
read_technology
read_timing [string tolower $corner]
read_db $::env(VIEW_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Setup is signed off at SS, hold at SS and FF.
set sides [expr {$corner eq "SS" ? {max min} : {min}}]
set partitions {}
foreach inst [macro_insts dm_*] {
  lappend partitions [$inst getName]
}

summary_line "view timing at $corner, [llength $partitions] partitions"
report_boundaries $partitions $sides $report
summary_line "view_timing: $corner done"

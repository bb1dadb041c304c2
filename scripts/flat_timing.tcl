# ----------------------------------------------------------------------------
# flat_timing.tcl : setup and hold of the whole bank, flat
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_bank.tcl]
source [file join [file dirname [info script]] boundary_paths.tcl]

set report  $out_dir/$corner.paths.rpt
set summary $out_dir/$corner.summary.rpt
set failures 0

# Setup is signed off at SS, hold at SS and FF.
set sides [expr {$corner eq "SS" ? {max min} : {min}}]
set side_name {max setup min hold}

proc summary_line {text} {
  global summary
  puts $text
  set out [open $summary a]
  puts $out $text
  close $out
}

file delete $report $summary
summary_line "flat timing at $corner, $clocks clocks"

# Propagated clocks need the tree nets' parasitics.
if {$clocks eq "propagated"} {
  lassign [clock_tree_nets] tree_nets bare_nets
  if {$tree_nets == 0 || [llength $bare_nets] > 0} {
    incr failures
  }
  summary_line [format "%-6s %d tree nets, %d without parasitics %s" clocks $tree_nets [llength $bare_nets] \
    [expr {$tree_nets == 0 || [llength $bare_nets] > 0 ? "FAIL" : "PASS"}]]
}

# ----------------------------------------------------------------------------
# Whole bank
# ----------------------------------------------------------------------------

foreach side $sides {
  tee -file $report -append [list report_checks -path_delay $side -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1]
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set ok [expr {$worst >= 0}]
  if {!$ok} {
    incr failures
  }
  summary_line [format "%-6s %-6s worst %8.1f ps  total %10.1f ps  %s" [dict get $side_name $side] bank \
    $worst $total [expr {$ok ? "PASS" : "FAIL"}]]
}

# ----------------------------------------------------------------------------
# Across partition boundaries
# ----------------------------------------------------------------------------

report_boundaries [dict keys $partitions] $sides $report

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  summary_line "flat_timing: $corner FAILED"
  exit 1
}
summary_line "flat_timing: $corner passed"

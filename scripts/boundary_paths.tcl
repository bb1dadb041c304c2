# ----------------------------------------------------------------------------
# boundary_paths.tcl : worst paths through each partition's pins
# ----------------------------------------------------------------------------

proc slack_ps {path} {
  return [sta::time_sta_ui [$path slack]]
}

# One summary line for each partition instance, direction and side, written
# through the caller's summary_line. The clock pin is left out, and scan_en
# is a constant in this mode.
proc report_boundaries {partitions sides report} {
  set side_name {max setup min hold}
  summary_line [format "%-6s %-12s %-4s %9s  %s" check partition pins slack path]
  foreach instance $partitions {
    foreach direction {input output} {
      set pins [get_pins $instance/* -filter "direction == $direction"]
      set pins [lsearch -all -inline -not -exact $pins [get_pins $instance/clk]]
      foreach side $sides {
        set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
          summary_line [format "%-6s %-12s %-4s %9s  no constrained path" [dict get $side_name $side] $instance \
            [string range $direction 0 2] -]
          continue
        }
        set worst [lindex $paths 0]
        foreach path $paths {
          if {[slack_ps $path] < [slack_ps $worst]} {
            set worst $path
          }
        }
        summary_line [format "%-6s %-12s %-4s %9.1f  %s -> %s" [dict get $side_name $side] $instance \
          [string range $direction 0 2] [slack_ps $worst] [get_full_name [$worst startpoint]] \
          [get_full_name [$worst endpoint]]]
        tee -file $report -append [list report_checks -through $pins -path_delay $side \
          -format full_clock_expanded -digits 1]
      }
    }
  }
}

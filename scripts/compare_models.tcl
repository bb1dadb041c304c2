# ----------------------------------------------------------------------------
# compare_models.tcl : port slack of the bank, on its model or flat
# ----------------------------------------------------------------------------

set side     $::env(COMPARE_SIDE)
set mode     $::env(COMPARE_MODE)
set corner   $::env(CORNER)
set handoff  $::env(HANDOFF_DIR)
set out_dir  $::env(COMPARE_OUT)
set summary  $out_dir/$corner.$side.summary.rpt
set report   $out_dir/$corner.$side.paths.rpt

source [file join [file dirname [info script]] read_flat_bank.tcl]

set_thread_count 4
file mkdir $out_dir
file delete $summary $report

proc summary_line {text} {
  global summary
  set out [open $summary a]
  puts $out $text
  close $out
}

# ----------------------------------------------------------------------------
# Model: the bank as one Liberty cell in a netlist of its own
# ----------------------------------------------------------------------------

if {$side eq "model"} {
  # The corner's libraries, as the flat bank reads them, then the model
  read_flat_libraries $corner
  read_liberty $::env(MODEL_LIB)

  # The wrapper takes the ports of the bank's own netlist.
  set in [open $handoff/rowan_dm.v]
  set declarations {}
  set ports {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations [string trim $line]
      lappend ports $name
    } elseif {[llength $declarations] > 0} {
      break
    }
  }
  close $in
  if {[llength $ports] == 0} {
    error "compare_models: no ports in $handoff/rowan_dm.v"
  }
  set wrapper $out_dir/rowan_dm_model.v
  set out [open $wrapper w]
  puts $out "module rowan_dm_model ([join $ports {, }]);"
  foreach declaration $declarations {
    puts $out "  $declaration"
  }
  puts $out "  rowan_dm u_bank ([join [lmap port $ports {string cat .$port ($port)}] {, }]);"
  puts $out "endmodule"
  close $out

  read_verilog $wrapper
  link_design rowan_dm_model
  read_sdc $::env(MODEL_SDC)
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Flat: the routed bank, as in the flat timing check
# ----------------------------------------------------------------------------

if {$side eq "flat"} {
  read_flat_bank $corner [flat_level_files $handoff v] [flat_level_files $handoff spef] \
    $handoff/rowan_dm.$mode.sdc propagated
}

if {$side ni {model flat}} {
  error "compare_models: no side named $side"
}

# ----------------------------------------------------------------------------
# Worst slack at every port
# ----------------------------------------------------------------------------

# Clock pins and the constant scan_en are left out.
set side_name {max setup min hold}
set inputs [lmap port [all_inputs] {get_full_name $port}]
set names [lsort -dictionary [concat $inputs [lmap port [all_outputs] {get_full_name $port}]]]
set names [lsearch -all -inline -not -regexp $names {^(clk|reg_clk|scan_en)$}]

proc port_direction {name} {
  global inputs
  return [expr {$name in $inputs ? "-from" : "-to"}]
}

# Worst slack with the credit on
# Only the flat bank has a tree that the reference register shares, so the
# model's credit is 0. Its constraints carry the flat credit in its place.
set least [dict create]
summary_line "$side timing at $corner, $mode mode, [file tail $handoff]"
summary_line [format "%-6s %-20s %9s %7s  %s" check port slack crpr path]
foreach name $names {
  set port [get_ports $name]
  foreach delay {max min} {
    set worst {}
    foreach end [find_timing_paths [port_direction $name] $port -path_delay $delay \
                   -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq "" || [$end slack] < [$worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      summary_line [format "%-6s %-20s %9s %7s  no constrained path" [dict get $side_name $delay] $name - -]
      continue
    }
    dict set least $name $delay [list [$worst startpoint] [$worst pin]]
    summary_line [format "%-6s %-20s %9.1f %7.1f  %s -> %s" [dict get $side_name $delay] $name \
      [sta::time_sta_ui [$worst slack]] [sta::time_sta_ui [$worst check_crpr]] \
      [get_full_name [$worst startpoint]] [get_full_name [$worst pin]]]
  }
}

# A register startpoint is named by its output pin, so the path is found
# through it. A port startpoint is a startpoint as it stands.
proc path_points {start end} {
  set from [expr {[string first / [get_full_name $start]] < 0 ? "-from" : "-through"}]
  return [list $from $start -to $end]
}

# Paths of a few ports of every group, for reading
foreach pattern {fec_valid fec_ready syn_valid syn_data[87] reg_req reg_ack rst_n reg_rst_n scan_in[0] scan_out[0] scan_in[55] scan_out[55]} {
  foreach delay {max min} {
    if {[dict exists $least $pattern $delay]} {
      lassign [dict get $least $pattern $delay] start end
      set points [path_points $start $end]
    } else {
      set points [list [port_direction $pattern] [get_ports $pattern]]
    }
    tee -file $report -append [list report_checks {*}$points -path_delay $delay \
      -format full_clock_expanded -fields {slew cap} -digits 1]
  }
}

summary_line "compare_models: $corner $side done"

# ----------------------------------------------------------------------------
# stages.tcl : corners, repair and reports after placement
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Setup is timed at SS, hold at SS and FF, as at sign-off. Scan shift is a
# mode of its own at both corners, because the functional constraints leave
# the scan inputs without a hold check.
set corner_scenes {slow ss fast ff}

# A command that names no scene takes its mode's first, the slow one (STA-1556).
suppress_message STA 1556

proc set_stage_threads {} {
  set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
}

proc load_corner_stage {name {tree_built 1}} {
  global build_dir corner_scenes
  read_technology
  define_corners {*}[dict keys $corner_scenes]
  set libraries {}
  dict for {scene corner} $corner_scenes {
    dict set libraries $scene [read_timing $corner $scene]
  }
  read_db $build_dir/$name.odb
  set_mode func
  set_mode shift
  dict for {scene files} $libraries {
    define_scene shift_$scene -mode shift -liberty $files
  }
  set_mode func
  read_constraints $tree_built
  if {$tree_built} {
    propagate_clocks
  }
  set_wire_values
  set_repair_cells
}

# Once the tree stands, the constraints are read with clock_tree_built set, so
# that the port budgets count from the registers' mean clock arrival.
proc read_constraints {tree_built} {
  set ::clock_tree_built $tree_built
  read_sdc -mode func $::env(SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
}

proc propagate_clocks {} {
  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# LVT first. SLVT is freed only while setup still fails, and only while the
# level's share stays under its cap. Where the level sets vt_budgets, SLVT
# is assigned by slack within those budgets instead, ahead of hold repair.
proc repair_setup_and_hold {stage} {
  global repair_dont_use setup_margin hold_margin slvt_cap slew_margin vt_budgets
  repair_timing -setup -setup_margin $setup_margin
  if {[info exists vt_budgets]} {
    swap_vt_by_slack $stage
  } elseif {[sta::worst_slack -max] < 0 && [dict get [area_summary] slvt_share] < $slvt_cap} {
    puts "repair: $stage setup still fails, SLVT freed"
    set saved $repair_dont_use
    set repair_dont_use [lsearch -all -inline -not $repair_dont_use *_SL]
    set_repair_cells
    repair_timing -setup -setup_margin $setup_margin
    set repair_dont_use $saved
    set_repair_cells
  }
  repair_timing -hold -hold_margin $hold_margin

  # A hold buffer can be left driving a memory's tied pins beyond the slew
  # limit. The limits are then repaired, and hold once more.
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    repair_design -slew_margin $slew_margin
    repair_timing -hold -hold_margin $hold_margin
  }
}

# ----------------------------------------------------------------------------
# Threshold swap by slack
# ----------------------------------------------------------------------------

# Groups of the swap budget: the cone of each group's registers, up to the
# registers before them. The netlist is flat, so a register's group is the
# part of its name that vt_group_pattern captures, and the logic of a group is
# found from its registers. Cells in no cone fall to the group other.
proc vt_groups {pattern} {
  set registers [dict create]
  foreach register [get_cells * -filter "is_sequential == true"] {
    if {[regexp $pattern [get_full_name $register] -> group]} {
      dict lappend registers $group $register
    }
  }
  set owner [dict create]
  dict for {group cells} $registers {
    set pins [get_pins -of_objects $cells -filter "direction == input"]
    foreach cell [get_fanin -to $pins -only_cells -flat] {
      set name [get_full_name $cell]
      if {$name ne "" && ![dict exists $owner $name]} {
        dict set owner $name $group
      }
    }
  }
  return $owner
}

proc slvt_twin {cell} {
  set name [get_property $cell ref_name]
  if {![string match *_L $name] || [string match *ICG* $name]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */[string range $name 0 end-2]_SL] 0]
}

proc cell_slack {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc drives_clock {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# Each round swaps every LVT cell whose slack lies within vt_step of the worst
# slack, until setup reaches vt_target or no group has budget left. Cells of
# the clock network and clock gates keep their flavour.
proc swap_vt_by_slack {stage} {
  global build_dir vt_budgets vt_group_pattern vt_target vt_step
  set owner [vt_groups $vt_group_pattern]
  set used [dict create]
  dict for {group budget} $vt_budgets {
    dict set used $group 0
  }
  set candidates {}
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[drives_clock $cell]} {
      continue
    }
    set group [expr {[dict exists $owner $name] ? [dict get $owner $name] : "other"}]
    if {[string match *_SL [get_property $cell ref_name]]} {
      dict incr used $group
    } elseif {[slvt_twin $cell] ne ""} {
      lappend candidates [list $cell $group]
    }
  }

  set report [open $build_dir/reports/$stage.vt_swap.rpt w]
  set start [sta::worst_slack -max]
  puts $report [format "%-8s %8s %8s %10s" round swapped wns tns]
  for {set round 1} {$round <= 40} {incr round} {
    set wns [sta::worst_slack -max]
    if {$wns >= $vt_target} {
      break
    }
    set bound [expr {min($wns + $vt_step, $vt_target)}]
    set swapped 0
    set remaining {}
    foreach candidate $candidates {
      lassign $candidate cell group
      if {[dict get $used $group] >= [dict get $vt_budgets $group] || [cell_slack $cell] >= $bound} {
        lappend remaining $candidate
        continue
      }
      replace_cell $cell [slvt_twin $cell]
      dict incr used $group
      incr swapped
    }
    set candidates $remaining
    puts $report [format "%-8d %8d %8.1f %10.1f" $round $swapped [sta::worst_slack -max] \
      [sta::total_negative_slack -max]]
    if {$swapped == 0} {
      break
    }
  }

  puts $report ""
  puts $report [format "%-12s %8s %8s" group slvt budget]
  dict for {group budget} $vt_budgets {
    puts $report [format "%-12s %8d %8d" $group [dict get $used $group] $budget]
  }
  puts $report [format "setup %.1f ps before, %.1f ps after, SLVT share %.2f %%" $start \
    [sta::worst_slack -max] [dict get [area_summary] slvt_share]]
  close $report
  set report [open $build_dir/reports/$stage.vt_swap.rpt]
  puts [read $report]
  close $report
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The memories' M4 supply stripes end 24 nm behind their signal pins. A pin
# reached by a via from M5 then breaks spacing to a stripe, while one reached
# along M4 from outside does not. M5 is therefore closed over each pin column.
proc close_memory_pin_columns {masters margin} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M5]
  foreach inst [macro_insts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set boxes {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend boxes [$iterm getBBox]
      }
    }
    if {[llength $boxes] == 0} {
      continue
    }
    set x_low [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set x_high [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y_low [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set y_high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    odb::dbObstruction_create $block $layer [expr {$x_low - [dbu $margin]}] $y_low \
      [expr {$x_high + [dbu $margin]}] $y_high
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc scene_named {name} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq $name} {
      return $scene
    }
  }
  error "no scene $name"
}

proc scene_slack {name side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [scene_named $name] $side]]
}

# Latency (ps) of the rising edge at register clock pins: min, mean and max
# over the registers of one clock at one scene. Macros are left out.
proc register_latency {clock scene} {
  set head "([get_name [get_clocks $clock]] ^) r "
  set values {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend values [expr {($early + $late) / 2}]
    }
  }
  if {[llength $values] == 0} {
    return {0 0 0 0}
  }
  set sum [tcl::mathop::+ {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values] [llength $values]]
}

# Rising-edge arrival (ps) at a pin, midway between early and late.
proc pin_arrival {pin scene clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no $clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Register latency {min mean max} (ps) of a partition's routed run, by master.
proc partition_latency {reports scene} {
  set found {}
  dict for {master file} $reports {
    set in [open $file]
    foreach line [split [read $in] \n] {
      if {[regexp "^clk\\s+$scene\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $line -> low mean high]} {
        dict set found $master [list $low $mean $high]
      }
    }
    close $in
    if {![dict exists $found $master]} {
      error "no $scene clk latency in $file"
    }
  }
  return $found
}

# Flat latency over the bank: the top's registers as timed, and each
# partition's registers as its clock pin arrival plus its routed latency.
proc report_bank_latency {out} {
  global clock_port partition_pins partition_clock_reports
  puts $out ""
  puts $out [format "%-16s %-6s %10s %10s %10s %10s" register_group scene pin_ps min_ps mean_ps max_ps]
  foreach scene {slow fast} {
    lassign [register_latency $clock_port $scene] low mean high
    puts $out [format "%-16s %-6s %10s %10.1f %10.1f %10.1f" top $scene - $low $mean $high]
    set bank_low $low
    set bank_high $high
    set inside [partition_latency $partition_clock_reports $scene]
    foreach name $partition_pins {
      set pin [get_pins $name]
      set arrival [pin_arrival $pin $scene $clock_port]
      set master [get_property [get_cells [file dirname $name]] ref_name]
      lassign [dict get $inside $master] low mean high
      puts $out [format "%-16s %-6s %10.1f %10.1f %10.1f %10.1f" [file dirname $name] $scene $arrival \
        [expr {$arrival + $low}] [expr {$arrival + $mean}] [expr {$arrival + $high}]]
      set bank_low [expr {min($bank_low, $arrival + $low)}]
      set bank_high [expr {max($bank_high, $arrival + $high)}]
    }
    puts $out [format "%-16s %-6s %10s %10.1f %10s %10.1f   spread %.1f" bank $scene - $bank_low - $bank_high \
      [expr {$bank_high - $bank_low}]]
  }
}

proc report_clock_summary {stage} {
  global build_dir
  set file $build_dir/reports/$stage.clock.rpt
  set out [open $file w]
  puts $out [format "%-8s %-6s %10s %10s %10s %10s %8s" clock scene min_ps mean_ps max_ps spread_ps pins]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach scene {slow fast} {
      lassign [register_latency $name $scene] low mean high count
      puts $out [format "%-8s %-6s %10.1f %10.1f %10.1f %10.1f %8d" $name $scene $low $mean $high \
        [expr {$high - $low}] $count]
    }
  }
  if {[info exists ::partition_clock_reports]} {
    report_bank_latency $out
  }
  close $out
  tee -file $file -append {report_clock_skew -setup -digits 1}
  tee -file $file -append {report_clock_skew -hold -digits 1}
  puts [read [open $file]]
}

proc drc_marker_count {file} {
  set count 0
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $in
  return $count
}

# Setup at SS and hold at both corners, with the area and the SLVT share.
proc report_stage {stage {extra {}}} {
  global build_dir
  report_timing_summary $stage
  set file $build_dir/reports/$stage.timing.rpt
  foreach scene {slow fast} {
    tee -file $file -append [list report_checks -path_delay min -scenes $scene -group_path_count 5 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1]
  }

  set out [open $build_dir/reports/$stage.summary.rpt a]
  puts $out [format "%-22s %.1f ps" hold_slow [scene_slack slow min]]
  puts $out [format "%-22s %.1f ps" hold_fast [scene_slack fast min]]
  puts $out [format "%-22s %.1f ps" hold_shift [expr {min([scene_slack shift_slow min], [scene_slack shift_fast min])}]]
  puts $out [format "%-22s %.1f ps" hold_tns [sta::total_negative_slack -min]]
  puts $out [format "%-22s %.1f um2" cell_area [dict get [area_summary] cell_area]]
  puts $out [format "%-22s %d" slew_violations [sta::max_slew_violation_count]]
  puts $out [format "%-22s %d" load_violations [sta::max_capacitance_violation_count]]
  foreach {key value} $extra {
    puts $out [format "%-22s %s" $key $value]
  }
  close $out
  puts [read [open $build_dir/reports/$stage.summary.rpt]]
  check_slvt_cap $stage
}

# ----------------------------------------------------------------------------
# common.tcl : views, stage databases and reports of every stage
# ----------------------------------------------------------------------------

set flow_dir   [file normalize [file join [file dirname [info script]] ..]]
set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set build_root [file dirname $build_dir]
set grade      [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
set platform   $::env(FLOW_HOME)/platforms/asap7

set_thread_count 4

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set vt_flavors {L SL}

# Fillers of the LVT rows. A level with SLVT cells adds the SLVT fillers,
# since the filler of a gap takes its neighbours' implant.
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set lib_tag    {ss SS ff FF tt TT}

proc read_technology {} {
  global platform vt_flavors macro_masters block_views
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  foreach block [dict keys $block_views] {
    read_lef [dict get $block_views $block]/$block.lef
  }
}

# The kit's Liberty times a few arcs from output pins (STA-1212), which is harmless.
suppress_message STA 1212

# With a scene, the libraries serve that scene of a session with several.
proc read_timing {corner {scene ""}} {
  global platform vt_flavors lib_tag macro_masters block_views
  set tag [dict get $lib_tag $corner]
  set lib_dir $platform/lib/NLDM
  set files {}
  foreach vt $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib.gz] 0]
    }
    lappend files [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_*.lib] 0]
  }

  # The macros have one typical view, used at every corner.
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  foreach block [dict keys $block_views] {
    lappend files [dict get $block_views $block]/${block}_$corner.lib
  }

  foreach file $files {
    if {$scene eq ""} {
      read_liberty $file
    } else {
      read_liberty -corner $scene $file
    }
  }
  return $files
}

proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
}

# Weak cells crowd the pins, and scan, gate and Q-type flops come only from the netlist.
proc set_repair_cells {} {
  global repair_dont_use
  set_dont_use [concat {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* ICG* DFF* DH* DL*} $repair_dont_use]
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

proc read_netlist {} {
  global level
  read_technology
  read_timing ss
  read_verilog $::env(NETLIST)
  link_design $level
  read_sdc $::env(SDC)
  set_wire_values
  set_repair_cells
}

proc load_stage {name} {
  global build_dir
  read_technology
  read_timing ss
  read_db $build_dir/$name.odb
  read_sdc $::env(SDC)
  set_wire_values
  set_repair_cells
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc block_insts {} {
  return [[ord::get_db_block] getInsts]
}

proc macro_insts {{pattern *}} {
  set found {}
  foreach inst [block_insts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc area_summary {} {
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set slvt 0
  foreach inst [block_insts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set type [$master getType]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {$type eq "CORE_SPACER"} {
      continue
    } elseif {$type eq "CORE_WELLTAP" || $type eq "ENDCAP"} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[string match CORE* $type]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set row_area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  set row_utilization [expr {100.0 * ($cell_area + $tap_area) / $row_area}]
  return [dict create core_area $core_area cells $cells cell_area $cell_area \
    tap_area $tap_area macro_area $macro_area utilization $utilization \
    row_utilization $row_utilization slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
}

# A stage that ends above the level's SLVT cap fails once its reports are out.
proc check_slvt_cap {stage} {
  global slvt_cap
  if {![info exists slvt_cap]} {
    error "$stage: no slvt_cap, so the SLVT share cannot be judged"
  }
  set share [dict get [area_summary] slvt_share]
  if {$share > $slvt_cap} {
    error [format "%s: SLVT share %.2f %% is over the cap of %.0f %%" $stage $share $slvt_cap]
  }
  puts [format "%s: SLVT share %.2f %%, cap %.0f %%" $stage $share $slvt_cap]
}

proc report_area {stage} {
  global build_dir
  set die [[ord::get_db_block] getDieArea]
  set core [[ord::get_db_block] getCoreArea]
  set area [area_summary]
  set out [open $build_dir/reports/$stage.area.rpt w]
  puts $out [format "%-22s %.3f x %.3f um" die [um [$die dx]] [um [$die dy]]]
  puts $out [format "%-22s %.3f x %.3f um" core [um [$core dx]] [um [$core dy]]]
  puts $out [format "%-22s %d" cells [dict get $area cells]]
  puts $out [format "%-22s %.1f um2" cell_area [dict get $area cell_area]]
  puts $out [format "%-22s %.1f um2" tap_area [dict get $area tap_area]]
  puts $out [format "%-22s %.1f um2" macro_area [dict get $area macro_area]]
  puts $out [format "%-22s %.2f %%" utilization [dict get $area utilization]]
  puts $out [format "%-22s %.2f %%" row_utilization [dict get $area row_utilization]]
  puts $out [format "%-22s %.2f %%" slvt_share [dict get $area slvt_share]]
  close $out
  puts [read [open $build_dir/reports/$stage.area.rpt]]
}

# Worst slack of the paths that start and end on the given registers, or "none".
proc register_loop_slack {patterns} {
  if {[llength $patterns] == 0} {
    return none
  }
  set registers [get_cells -quiet $patterns]
  if {[llength $registers] == 0} {
    return "none (no register matches $patterns)"
  }
  set paths [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none (no path)"
  }
  return [format "%.1f ps" [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

proc report_timing_summary {stage} {
  global build_dir loop_registers
  set file $build_dir/reports/$stage.timing.rpt
  tee -file $file [list report_checks -path_delay max -group_path_count 10 \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1]
  tee -file $file -append [list report_check_types -max_slew -max_capacitance \
    -max_fanout -violators]
  if {[llength $loop_registers] > 0 && [llength [get_cells -quiet $loop_registers]] > 0} {
    set registers [get_cells -quiet $loop_registers]
    tee -file $file -append [list report_checks -from $registers -to $registers \
      -path_delay max -group_path_count 4 -format full -fields {slew cap fanout} -digits 1]
  }

  set area [area_summary]
  set out [open $build_dir/reports/$stage.summary.rpt w]
  puts $out [format "%-22s %.1f ps" wns [sta::worst_slack -max]]
  puts $out [format "%-22s %.1f ps" tns [sta::total_negative_slack -max]]
  puts $out [format "%-22s %s" loop_slack [register_loop_slack $loop_registers]]
  puts $out [format "%-22s %d" cells [dict get $area cells]]
  puts $out [format "%-22s %.2f %%" utilization [dict get $area utilization]]
  puts $out [format "%-22s %.2f %%" row_utilization [dict get $area row_utilization]]
  puts $out [format "%-22s %.2f %%" slvt_share [dict get $area slvt_share]]
  close $out
  puts [read [open $build_dir/reports/$stage.summary.rpt]]
}

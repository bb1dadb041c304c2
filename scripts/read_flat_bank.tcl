# ----------------------------------------------------------------------------
# read_flat_bank.tcl : the one loader of the flat bank
# ----------------------------------------------------------------------------

# The bank is linked flat from Liberty alone, with each partition's
# parasitics read under its instance. Sourcing the file defines procedures only.

# Partition instances of the bank and their levels
proc flat_partitions {} {
  return {u_cluster0 dm_cluster u_cluster1 dm_cluster u_cluster2 dm_cluster u_cluster3 dm_cluster u_hub dm_hub}
}

# The file of each level in one folder, such as the hand-off's: level -> path
proc flat_level_files {dir extension} {
  set files [dict create]
  foreach level {dm_cluster dm_hub rowan_dm} {
    dict set files $level $dir/$level.$extension
  }
  return $files
}

# The kit's libraries of the corner (SS, TT or FF, in either case) and the
# memories' views. The session sets its own thread count (4) before.
proc read_flat_libraries {corner} {
  set tag [string toupper $corner]
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

  # The kit's Liberty times a few arcs from output pins (STA-1212), which is harmless.
  suppress_message STA 1212

  foreach vt {L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib.gz] 0]
    }
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_*.lib] 0]
  }

  # The memories have one typical view, used at every corner.
  foreach memory {fakeram7_64x21 fakeram7_64x28 fakeregfile_128x64} {
    read_liberty $lib_dir/$memory.lib
  }
}

# $netlists and $parasitics map each level (dm_cluster, dm_hub, rowan_dm) to
# its Verilog and its SPEF. $clocks is propagated, as on a built tree, or
# ideal, before the tree.
proc read_flat_bank {corner netlists parasitics sdc {clocks propagated}} {
  if {$clocks ni {propagated ideal}} {
    error "read_flat_bank: clocks are propagated or ideal, not $clocks"
  }
  if {$sdc eq "" || ![file readable $sdc]} {
    error "read_flat_bank: no constraints file '$sdc'"
  }

  read_flat_libraries $corner

  # No LEF is read, so the bank is linked from Liberty alone, for timing only.
  foreach level {dm_cluster dm_hub rowan_dm} {
    read_verilog [dict get $netlists $level]
  }
  link_design -hier rowan_dm

  read_spef [dict get $parasitics rowan_dm]
  foreach {instance level} [flat_partitions] {
    read_spef -path $instance [dict get $parasitics $level]
  }

  # Once a tree is built, the port budgets count from the mean arrival at the
  # registers, as in sign-off. The constraints are read at the top level, as
  # a script's own read_sdc would be.
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  uplevel #0 [list read_sdc $sdc]
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }

  # The partitions' own constraints give the memories 10% each way, since
  # their views are typical only. The top's constraints have no memories.
  set memory_cells [get_lib_cells {*/fakeram7_64x21 */fakeram7_64x28 */fakeregfile_128x64}]
  set_timing_derate -early 0.90 -cell_delay $memory_cells
  set_timing_derate -late  1.10 -cell_delay $memory_cells
}

# ----------------------------------------------------------------------------
# scan.tcl : scan-flop swap and chain stitching by location
# ----------------------------------------------------------------------------

# DFFHQN and SDFH both drive QN = !D in function, so the swap keeps polarity.
# DFFHQx4 has a Q output and no scan twin of that polarity: it gets SDFHx4 and
# an inverter on its output.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $master_name -> vt]} {
    return SDFHx4_ASAP7_75t_$vt
  }
  return ""
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc new_net {name} {
  set block [ord::get_db_block]
  set base $name
  set suffix 0
  while {[$block findNet $name] ne "NULL"} {
    set name ${base}_[incr suffix]
  }
  return [odb::dbNet_create $block $name]
}

proc swap_scan_flops {enable_port exclude} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    set scan_name [scan_twin $old_master]
    set name [$inst getName]
    if {$scan_name eq "" || [is_excluded $name $exclude]} {
      continue
    }
    set clock [net_of $inst CLK]
    set data [net_of $inst D]
    set q_type [string match DFFHQx4* $old_master]
    set output [net_of $inst [expr {$q_type ? "Q" : "QN"}]]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $data
    [$flop findITerm SE] connect $enable_net
    if {$q_type && $output ne "NULL"} {
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] ${name}_q]
      set inner [new_net ${name}_qn]
      [$flop findITerm QN] connect $inner
      [$inverter findITerm A] connect $inner
      [$inverter findITerm Y] connect $output
      incr inverted
    } elseif {$output ne "NULL"} {
      [$flop findITerm QN] connect $output
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $flop setOrient $orient
      $flop setLocation {*}$location
      $flop setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops, $inverted with an output inverter"
  return $swapped
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc is_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_flops_of_clock {clock exclude} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]] && ![is_excluded [$inst getName] $exclude]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc inst_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chain k takes the k-th of equal stripes from west to east, runs north in the
# west half of its stripe and back south in the east half, so that both ends
# are near the south edge.
proc order_chains {flops count limit} {
  set total [llength $flops]
  set length [expr {($total + $count - 1) / $count}]
  if {$length > $limit} {
    error "scan: $total flops need chains of $length, over the limit of $limit"
  }
  set by_x [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $flops]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set stripe [lrange $by_x [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set north [lsort -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} [lrange $stripe 0 [expr {$half - 1}]]]
    set south [lsort -command {apply {{a b} {expr {[inst_y $b] - [inst_y $a]}}}} [lrange $stripe $half end]]
    lappend chains [concat $north $south]
  }
  return $chains
}

# A driver left without loads goes, and so do the drivers behind it that it
# alone loaded (the tie cells and buffers of an unstitched scan output).
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[$net getBTermCount] > 0 || [llength [$net getITerms]] > 1} {
        return
      }
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      remove_unloaded [$driver getInst]
    }
  }
}

# The chain's last flop drives its scan output through a buffer of its own.
proc drive_scan_output {port net near} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set old_drivers {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend old_drivers [$iterm getInst]
      $iterm disconnect
    }
  }
  set name [string map {[ _ ] {}} $port]_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$near getLocation]
  $buffer setPlacementStatus PLACED
  foreach driver $old_drivers {
    remove_unloaded $driver
  }
}

proc connect_chain {flops in_port out_port} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm $in_port] getNet]
  if {$previous eq "NULL"} {
    error "scan: port $in_port has no net"
  }
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [net_of $flop QN]
    if {$previous eq "NULL"} {
      set previous [new_net [$flop getName]_scan]
      [$flop findITerm QN] connect $previous
    }
  }
  drive_scan_output $out_port $previous [lindex $flops end]
}

# chains: one entry a clock, {clock first_index count}.
proc stitch_scan_chains {chains exclude limit report} {
  set out [open $report w]
  puts $out [format "%-6s %-10s %-8s %-40s %s" chain clock flops first last]
  foreach {clock first count} $chains {
    set flops [scan_flops_of_clock $clock $exclude]
    set index $first
    foreach chain [order_chains $flops $count $limit] {
      connect_chain $chain scan_in\[$index\] scan_out\[$index\]
      puts $out [format "%-6d %-10s %-8d %-40s %s" $index $clock [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
      incr index
    }
  }
  close $out
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Buffers and inverters of the tree under an input port, found through the
# nets they drive.
proc enable_tree_cells {port} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
          continue
        }
        lappend found $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Every cell of the tree is raised to at least size 8 of its kind and held
# there. The tree is constant in both modes, so repair never sees its slew,
# and later repairs shrank it to size 1 (R14). Size 4 still left a leaf with a
# 200 um branch at 342 ps in the top (R18).
proc strengthen_enable_tree {port} {
  set raised 0
  foreach inst [enable_tree_cells $port] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)x(\d+)[a-z]*_(ASAP7_75t_\w+)$} $master -> kind size tail] && $size < 8} {
      if {![replace_cell [$inst getName] ${kind}x8_$tail]} {
        error "scan: $master of [$inst getName] has no size 8"
      }
      incr raised
    }
    $inst setDoNotTouch 1
  }
  puts "scan: $raised cells of the $port tree raised to size 8"
}

# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/$level/setup.tcl

set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$build_dir/2_floorplan.def"}]
set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$build_dir/3_place.def"}]
set failures 0
set narrow_row   14.0
set pin_room     5.0
set edge_slack   0.05

proc verdict {ok check detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-6s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $check $detail]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# ----------------------------------------------------------------------------
# Utilization and outline, at the floorplan
# ----------------------------------------------------------------------------

read_technology
read_def $floorplan_def
set block [ord::get_db_block]
set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

if {[info exists utilization]} {
  set measured [dict get [area_summary] utilization]
  verdict [expr {abs($measured - 100 * $utilization) <= 0.5}] utilization \
    [format "%.2f %% after the swap with taps, target %.0f %% within 0.5" $measured [expr {100 * $utilization}]]
  set ratio [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
  verdict [expr {$ratio <= 1.2}] aspect [format "%.3f, at most 1.2" $ratio]
} else {
  set ratio [expr {$die_width / $die_height}]
  verdict [expr {abs($ratio - $width_over_height) <= 0.02}] aspect \
    [format "%.3f wide to high, target %.1f" $ratio $width_over_height]
}

ord::clear

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

read_technology
read_def $placed_def
set block [ord::get_db_block]
set core [box_um [$block getCoreArea]]

# A bad input for the check's own failing case
if {[info exists ::env(FLOORPLAN_EDIT)] && $::env(FLOORPLAN_EDIT) ne ""} {
  source $::env(FLOORPLAN_EDIT)
}

# Keep-outs
set macros [macro_insts]
set intruders 0
foreach inst [block_insts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    set halo [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    if {[overlaps $box $halo]} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] keep-outs "$intruders cells within $macro_halo um of a macro"

set clashes 0
foreach a $macros {
  foreach b $macros {
    if {$a ne $b && [overlaps [box_um [$a getBBox]] [box_um [$b getBBox]]]} {
      incr clashes
    }
  }
}
verdict [expr {$clashes == 0}] macro-overlap "[expr {$clashes / 2}] overlapping pairs"

set narrow 0
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < $narrow_row} {
    incr narrow
  }
}
verdict [expr {$narrow == 0}] narrow-rows "$narrow rows under $narrow_row um"

# Macro orientation: the pin edge of every macro faces open rows.
proc pin_side {inst} {
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    set x0 [expr {min($x0, $px0)}]
    set y0 [expr {min($y0, $py0)}]
    set x1 [expr {max($x1, $px1)}]
    set y1 [expr {max($y1, $py1)}]
  }
  lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
  set gaps [dict create left [expr {$x0 - $mx0}] right [expr {$mx1 - $x1}] bottom [expr {$y0 - $my0}] top [expr {$my1 - $y1}]]
  return [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
}

proc room_beyond {inst side core macros} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lassign $core cx0 cy0 cx1 cy1
  switch $side {
    left   { set room [expr {$x0 - $cx0}] }
    right  { set room [expr {$cx1 - $x1}] }
    bottom { set room [expr {$y0 - $cy0}] }
    top    { set room [expr {$cy1 - $y1}] }
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
    switch $side {
      left   { if {$oy0 < $y1 && $y0 < $oy1 && $ox1 <= $x0} { set room [expr {min($room, $x0 - $ox1)}] } }
      right  { if {$oy0 < $y1 && $y0 < $oy1 && $ox0 >= $x1} { set room [expr {min($room, $ox0 - $x1)}] } }
      bottom { if {$ox0 < $x1 && $x0 < $ox1 && $oy1 <= $y0} { set room [expr {min($room, $y0 - $oy1)}] } }
      top    { if {$ox0 < $x1 && $x0 < $ox1 && $oy0 >= $y1} { set room [expr {min($room, $oy0 - $y1)}] } }
    }
  }
  return $room
}

if {[llength $block_views] == 0} {
  foreach macro $macros {
    set side [pin_side $macro]
    set room [room_beyond $macro $side $core $macros]
    set orient [$macro getOrient]
    set ok [expr {$orient in {R0 MY MX R180} && $room >= $pin_room}]
    verdict $ok orientation [format "%s %s, pins %s, %.1f um of room" [$macro getName] $orient $side $room]
  }
} else {
  # Partitions: unmirrored, one row west to east on a common south line, plain channels.
  set order {}
  foreach macro $macros {
    lappend order [list [$macro getName] {*}[box_um [$macro getBBox]] [$macro getOrient]]
  }
  set order [lsort -real -index 1 $order]
  set names [lmap entry $order {lindex $entry 0}]
  verdict [expr {$names eq {u_cluster0 u_cluster1 u_cluster2 u_cluster3 u_hub}}] partition-order $names
  set previous {}
  foreach entry $order {
    lassign $entry name x0 y0 x1 y1 orient
    verdict [expr {$orient eq "R0"}] orientation "$name $orient"
    if {$previous ne ""} {
      lassign $previous pname px0 py0 px1 py1
      set gap [expr {$x0 - $px1}]
      verdict [expr {$gap >= 10.0 - 0.5 && $gap <= 12.0 && abs($y0 - $py0) < 0.01}] channel \
        [format "%s to %s, %.2f um, south edges %.2f and %.2f" $pname $name $gap $py0 $y0]
    }
    set previous $entry
  }
}

# M7 landings: every partition of one master sees its M7 straps at the same places.
if {[llength $block_views] > 0} {
  set straps {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend straps [um [$box xMin]]
      }
    }
  }
  set patterns [dict create]
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] x0 y0 x1 y1
    set landings [lmap x [lsort -real -unique $straps] {
      expr {$x >= $x0 && $x <= $x1 ? [format %.3f [expr {$x - $x0}]] : [continue]}
    }]
    dict lappend patterns [[$macro getMaster] getName] $landings
  }
  dict for {master sets} $patterns {
    verdict [expr {[llength [lsort -unique $sets]] == 1}] m7-landings \
      "$master: [llength [lindex $sets 0]] VDD straps, [llength [lsort -unique $sets]] distinct patterns"
  }
}

# Pin sides
proc edge_of {box} {
  global die_x0 die_y0 die_x1 die_y1
  lassign $box x0 y0 x1 y1
  if {abs($y0 - $die_y0) < 0.01} { return bottom }
  if {abs($y1 - $die_y1) < 0.01} { return top }
  if {abs($x0 - $die_x0) < 0.01} { return left }
  if {abs($x1 - $die_x1) < 0.01} { return right }
  return inside
}

set misplaced {}
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [box_um [$bterm getBBox]]
  lassign $box x0 y0 x1 y1
  set edge [edge_of $box]
  set listed 0
  foreach {want from to patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set listed 1
        if {$want eq "top" || $want eq "bottom"} {
          set at [expr {(($x0 + $x1) / 2 - $die_x0) / $die_width}]
        } else {
          set at [expr {(($y0 + $y1) / 2 - $die_y0) / $die_height}]
        }
        if {$edge ne $want || $at < $from - $edge_slack || $at > $to + $edge_slack} {
          lappend misplaced "$name ($edge at [format %.2f $at])"
        }
      }
    }
  }
  if {!$listed} {
    lappend unlisted $name
  }
}
verdict [expr {[llength $misplaced] == 0}] pin-sides "[llength $misplaced] off their edge [lrange $misplaced 0 4]"
verdict [expr {[llength $unlisted] == 0}] pin-list "[llength $unlisted] ports with no edge [lrange $unlisted 0 4]"

# Routing layers
proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer
verdict [expr {[lindex $routing_layers 1] eq $limit_layer}] routing-layers \
  "flow routes [join $routing_layers -], specification's top layer $limit_layer"

set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $limit_supply_layer : $limit_layer}]
      if {[layer_number $layer] > [layer_number $limit]} {
        lappend high_pins "[$bterm getName] on $layer"
      }
    }
  }
}
verdict [expr {[llength $high_pins] == 0}] pin-layers "[llength $high_pins] pins above the limit [lrange $high_pins 0 4]"

set high_straps 0
set supply_pin_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[layer_number [[$box getTechLayer] getName]] > [layer_number $limit_supply_layer]} {
        incr high_straps
      }
    }
  }
}
verdict [expr {$high_straps == 0}] grid-layers "$high_straps supply shapes above $limit_supply_layer"
foreach name {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  verdict [expr {$layers eq [list $supply_pin_layer]}] supply-pins "$name on {$layers}, want $supply_pin_layer"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Clock root of a pin: back through buffers, inverters and clock gates to a port.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    if {[$net getBTermCount] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return none
    }
  }
  return none
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Scan inputs and ports reached from a net, through the buffers and inverters
# that repair may have put on it. Repair also takes clock-tree inverters for
# data (CKINVDCx20 on a cluster chain).
proc scan_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(CK)?(BUF|INV)} [[$inst getMaster] getName]]} {
        set out [$inst getFirstOutput]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return [list $flops $ports]
}

set chained [dict create]
foreach {clock first count} $scan_chains {
  for {set index $first} {$index < $first + $count} {incr index} {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set length 0
    set problems {}
    set last NULL
    set reaches 0
    while {$net ne "NULL"} {
      lassign [scan_loads $net] flops ports
      if {"scan_out\[$index\]" in $ports} {
        set reaches 1
      }
      if {[llength $flops] != 1} {
        if {[llength $flops] > 1} {
          lappend problems "[llength $flops] flops share one scan input net"
        }
        break
      }
      set next [lindex $flops 0]
      set name [$next getName]
      if {[dict exists $chained $name]} {
        lappend problems "loop at $name"
        break
      }
      dict set chained $name $index
      incr length
      set last $next
      if {[clock_root [$next findITerm CLK]] ne $clock} {
        lappend problems "$name on [clock_root [$next findITerm CLK]]"
      }
      if {[is_excluded $name $scan_exclude]} {
        lappend problems "$name is excluded"
      }
      set net [[$next findITerm QN] getNet]
    }
    if {!$reaches} {
      lappend problems "does not reach scan_out\[$index\]"
    }
    if {$last ne "NULL" && [string match *first_stage* [$last getName]]} {
      lappend problems "ends on a synchronizer's first stage"
    }
    set ok [expr {$length > 0 && $length <= $scan_limit && [llength $problems] == 0}]
    verdict $ok chain-$index "$length flops on $clock [lrange $problems 0 2]"
  }
}

set loose {}
foreach inst [block_insts] {
  if {[is_scan_flop $inst] && ![dict exists $chained [$inst getName]]} {
    lappend loose [$inst getName]
  }
}
verdict [expr {[llength $loose] == 0}] chain-coverage "[llength $loose] scan flops in no chain [lrange $loose 0 2]"

set enable_loose 0
foreach inst [block_insts] {
  if {[is_scan_flop $inst] && [clock_root [$inst findITerm SE]] ne $scan_enable} {
    incr enable_loose
  }
}
verdict [expr {$enable_loose == 0}] scan-enable "$enable_loose scan flops not on $scan_enable"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Each spare is fixed, keeps the master its name gives, has every gate input
# on a tie cell, and a spare flop has D tied and its clock from the level's
# spare clock. Counts go by field, beside the level's cells.
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

if {[info exists spare_fields]} {
  set logic_cells 0
  set fields [dict create]
  set spare_flops [dict create]
  set spare_problems {}
  foreach inst [block_insts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    incr logic_cells
    set name [$inst getName]
    if {![regexp {^spare_([a-z]+)_\d+_([a-z0-9]+?)(?:_\d+)?$} $name -> field kind]} {
      continue
    }
    dict incr fields $field
    if {![$inst isFixed]} {
      lappend spare_problems "$name not fixed"
    }
    if {$kind eq "tie"} {
      continue
    }
    if {![string equal -nocase [lindex [split [$master getName] _] 0] $kind]} {
      lappend spare_problems "$name is [$master getName]"
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $pin in {CLK SE SI}} {
        continue
      }
      if {![tied $iterm]} {
        lappend spare_problems "$name/$pin not tied"
      }
    }
    if {[is_scan_flop $inst]} {
      if {[clock_root [$inst findITerm CLK]] ne $spare_clock} {
        lappend spare_problems "$name on [clock_root [$inst findITerm CLK]]"
      }
      if {[dict exists $chained $name]} {
        dict incr spare_flops [dict get $chained $name]
      } else {
        lappend spare_problems "$name in no chain"
      }
    }
  }
  set total 0
  dict for {field count} $fields {
    puts [format "%-6s %-18s %d cells, %.2f %% of %d" INFO spares-$field $count [expr {100.0 * $count / $logic_cells}] $logic_cells]
    incr total $count
  }
  set chains {}
  dict for {index count} $spare_flops {
    lappend chains "$index:$count"
  }
  puts [format "%-6s %-18s %s" INFO spare-flops "chain:flops [join $chains { }]"]
  verdict [expr {$total > 0 && [llength $spare_problems] == 0}] spares \
    [format "%d cells, %.2f %% of %d %s" $total [expr {$logic_cells ? 100.0 * $total / $logic_cells : 0}] $logic_cells [lrange $spare_problems 0 2]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: $level FAILED ($failures)"
  exit 1
}
puts "check_floorplan: $level passed"

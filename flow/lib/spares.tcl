# ----------------------------------------------------------------------------
# spares.tcl : spare cell groups in the placement's whitespace
# ----------------------------------------------------------------------------

# Group contents
# One cell of each type that a small ECO takes, and the flop. The mapper's
# field holds a level-table patch: the types and sizes that the rounding
# patch took in its trial, at drive 1 or more, since the weakest sizes of the
# plain groups were too slow on the table's path.
set spare_groups {
  plain  {INVx2 BUFx2 NAND2xp5 NOR2xp33 XOR2xp5 XNOR2xp5 HAxp5 AOI22xp5 OAI22xp5 SDFHx1}
  logic  {INVx3 INVx3 INVx3 BUFx4 BUFx4 NAND2x1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 NOR2x1 XOR2x2
          XOR2x2 XNOR2x2 XNOR2x2 AOI22x1 OAI22x1}
}
set spare_tie TIELOx1
set spare_vt  ASAP7_75t_L

# ----------------------------------------------------------------------------
# Whitespace
# ----------------------------------------------------------------------------

# Boxes that a group must not touch (macros with their halo, taps and other
# fixed cells), in dbu and listed by the rows they cross.
proc placement_obstacles {halo} {
  set pitch [dbu 0.27]
  set rows [dict create]
  foreach inst [block_insts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? [dbu $halo] : 0}]
    add_obstacle rows [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] $pitch
  }
  return $rows
}

proc add_obstacle {rows_name x0 y0 x1 y1 pitch} {
  upvar $rows_name rows
  for {set row [expr {$y0 / $pitch}]} {$row * $pitch < $y1} {incr row} {
    dict lappend rows $row [list $x0 $y0 $x1 $y1]
  }
}

proc box_is_free {x0 y0 x1 y1 rows} {
  set row [expr {$y0 / [dbu 0.27]}]
  if {![dict exists $rows $row]} {
    return 1
  }
  foreach box [dict get $rows $row] {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# The nearest free run of sites to a point, searched row by row outwards and
# along each row in steps of ten sites. Returns {row x} or an empty list.
proc spare_site {x y width obstacles} {
  set width_dbu [dbu $width]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set distance [expr {abs([um [$box yMin]] + 0.135 - $y)}]
    if {$distance <= 6.0} {
      lappend rows [list $distance $row]
    }
  }
  foreach entry [lsort -real -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    for {set step 0} {$step < 40} {incr step} {
      foreach sign {1 -1} {
        set start [expr {[dbu $x] - $width_dbu / 2 + $sign * $step * 10 * $site}]
        set start [expr {[$box xMin] + (($start - [$box xMin]) / $site) * $site}]
        set end [expr {$start + $width_dbu}]
        if {$start >= [$box xMin] && $end <= [$box xMax] &&
            [box_is_free $start [$box yMin] $end [$box yMax] $obstacles]} {
          return [list $row $start]
        }
      }
    }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

proc spare_master {kind} {
  global spare_vt
  set master [[ord::get_db] findMaster ${kind}_$spare_vt]
  if {$master eq "NULL"} {
    error "spares: no master ${kind}_$spare_vt"
  }
  return $master
}

proc group_width {kinds} {
  global spare_tie
  set width [um [[spare_master $spare_tie] getWidth]]
  foreach kind $kinds {
    set width [expr {$width + [um [[spare_master $kind] getWidth]]}]
  }
  return $width
}

# A tie cell and the group's cells abut in one row, fixed. Gate inputs and the
# flop's D go to the tie. Each flop joins its clock and the scan enable, and
# the stitcher takes it into a chain. Flops stay touchable, since a
# dont_touch sink stops the tree builder.
proc place_spare_group {name kinds row x clock_net enable_net} {
  global spare_tie
  set block [ord::get_db_block]
  set y [[$row getBBox] yMin]
  set orient [$row getOrient]
  set tie [odb::dbInst_create $block [spare_master $spare_tie] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_tie_lo]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  set index 0
  foreach kind $kinds {
    set inst [odb::dbInst_create $block [spare_master $kind] ${name}_[string tolower $kind]_[incr index]]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect $clock_net
      } elseif {$pin eq "SE"} {
        $iterm connect $enable_net
      } elseif {$pin ne "SI" && [$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {![string match SDF* $kind]} {
      $inst setDoNotTouch 1
    }
    lappend cells $inst
  }
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  $tie setDoNotTouch 1
  return [llength $cells]
}

# fields: {name kind points}, where points are {x y} in um. Writes one line a
# group to the report.
proc insert_spare_fields {fields clock_port enable_port halo report} {
  global spare_groups
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set obstacles [placement_obstacles $halo]
  set out [open $report w]
  puts $out [format "%-24s %-7s %6s %9s %9s" group kind cells x_um y_um]
  set total 0
  foreach {field kind points} $fields {
    set kinds [dict get $spare_groups $kind]
    set width [group_width $kinds]
    set index 0
    foreach point $points {
      lassign $point x y
      set site [spare_site $x $y $width $obstacles]
      if {[llength $site] == 0} {
        error [format "spares: no free run of %.3f um near %.1f %.1f for field %s" $width $x $y $field]
      }
      lassign $site row start
      set name [format "spare_%s_%02d" $field [incr index]]
      set cells [place_spare_group $name $kinds $row $start $clock_net $enable_net]
      set box [$row getBBox]
      add_obstacle obstacles $start [$box yMin] [expr {$start + [dbu $width]}] [$box yMax] [dbu 0.27]
      puts $out [format "%-24s %-7s %6d %9.3f %9.3f" $name $kind $cells [um $start] [um [$box yMin]]]
      incr total $cells
    }
  }
  puts $out "total $total"
  close $out
  puts "spares: $total cells in [expr {[llength $fields] / 3}] fields"
  return $total
}

# Points of a regular grid over a box, columns by rows, in um
proc grid_points {x0 y0 x1 y1 columns rows} {
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
                           [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
  return $points
}

# Bounding box, in um, of the instances whose names match the patterns
proc insts_box {patterns} {
  set box {}
  foreach inst [block_insts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        set x [um $x]
        set y [um $y]
        if {[llength $box] == 0} {
          set box [list $x $y $x $y]
        } else {
          lassign $box x0 y0 x1 y1
          set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        }
        break
      }
    }
  }
  if {[llength $box] == 0} {
    error "spares: no instance matches $patterns"
  }
  return $box
}

# Bounding box, in um, of the rows below the lowest macro, or of every row
proc rows_box {} {
  set block [ord::get_db_block]
  set limit ""
  foreach inst [macro_insts] {
    set y [[$inst getBBox] yMin]
    if {$limit eq "" || $y < $limit} {
      set limit $y
    }
  }
  set box {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$limit ne "" && [$row_box yMax] > $limit} {
      continue
    }
    set edges [list [um [$row_box xMin]] [um [$row_box yMin]] [um [$row_box xMax]] [um [$row_box yMax]]]
    if {[llength $box] == 0} {
      set box $edges
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                    [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
  }
  return $box
}

proc inside_macro {x y halo} {
  foreach inst [macro_insts] {
    set box [$inst getBBox]
    if {$x >= [um [$box xMin]] - $halo && $x <= [um [$box xMax]] + $halo &&
        $y >= [um [$box yMin]] - $halo && $y <= [um [$box yMax]] + $halo} {
      return 1
    }
  }
  return 0
}

# Field plans: {name kind place columns rows}, where place is core, rows or a
# list of instance patterns. Points over a macro are dropped, so a grid over
# the core gives fewer groups than columns by rows where memories stand.
proc spare_field_points {plans halo} {
  set fields {}
  foreach {name kind place columns rows} $plans {
    if {$place eq "core"} {
      set core [[ord::get_db_block] getCoreArea]
      set box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
    } elseif {$place eq "rows"} {
      set box [rows_box]
    } else {
      set box [insts_box $place]
    }
    set points {}
    foreach point [grid_points {*}$box $columns $rows] {
      if {![inside_macro {*}$point [expr {2 * $halo}]]} {
        lappend points $point
      }
    }
    lappend fields $name $kind $points
  }
  return $fields
}

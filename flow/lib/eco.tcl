# ----------------------------------------------------------------------------
# eco.tcl : netlist edits on a routed database
# ----------------------------------------------------------------------------

# Every edit records the nets whose pins it changes, so that only their wires
# are taken up and routed again, and the cells it adds.
set eco_nets  {}
set eco_cells {}

proc eco_block {} {
  return [ord::get_db_block]
}

# Names are looked up as the RTL spells them. The database escapes the
# brackets of generate blocks (g_engine\[0\]), which the lookup ignores.
proc eco_plain {name} {
  return [string map {\\ {}} $name]
}

proc eco_index {kind} {
  global eco_names
  if {![info exists eco_names($kind)]} {
    set eco_names($kind) {}
    set objects [expr {$kind eq "net" ? [[eco_block] getNets] : [[eco_block] getInsts]}]
    foreach object $objects {
      dict set eco_names($kind) [eco_plain [$object getName]] [$object getName]
    }
  }
  return $eco_names($kind)
}

proc eco_net {name} {
  set net [[eco_block] findNet $name]
  if {$net eq "NULL" && [dict exists [eco_index net] $name]} {
    set net [[eco_block] findNet [dict get [eco_index net] $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_inst {name} {
  set inst [[eco_block] findInst $name]
  if {$inst eq "NULL" && [dict exists [eco_index inst] $name]} {
    set inst [[eco_block] findInst [dict get [eco_index inst] $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

# The one instance whose plain name matches a regular expression.
proc eco_find_inst {expression} {
  set found [lsearch -all -inline -regexp [dict keys [eco_index inst]] $expression]
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $expression"
  }
  return [lindex $found 0]
}

proc eco_touch {net} {
  global eco_nets
  if {[lsearch -exact $eco_nets [$net getName]] < 0} {
    lappend eco_nets [$net getName]
  }
}

proc eco_new_net {name} {
  if {[[eco_block] findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create [eco_block] $name]
  eco_touch $net
  return $net
}

# A new cell goes where its first load or its driver stands. Detailed
# placement moves it to the nearest free site later.
proc eco_cell {name master_name x y} {
  global eco_cells
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create [eco_block] $master $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists already"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend eco_cells $name
  return $inst
}

proc eco_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $name"
  }
  return $iterm
}

proc eco_place_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Every load of a net moves behind a new inverter.
proc eco_invert_net {net_name cell_name master_name} {
  set net [eco_net $net_name]
  set loads [eco_loads $net]
  if {[llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
    error "eco: net $net_name has [llength $loads] loads and [llength [$net getBTerms]] ports"
  }
  lassign [eco_place_of [lindex $loads 0]] x y
  set inverted [eco_new_net ${cell_name}_out]

  # The layout held the net for this edit.
  $net setDoNotTouch 0
  foreach load $loads {
    $load disconnect
    $load connect $inverted
  }
  set cell [eco_cell $cell_name $master_name $x $y]
  [eco_pin $cell A] connect $net
  [eco_pin $cell Y] connect $inverted
  eco_touch $net
}

# One input pin of one cell is fed through a new inverter.
proc eco_invert_pin {inst_name pin_name cell_name master_name} {
  set iterm [eco_pin [eco_inst $inst_name] $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin_name is not connected"
  }
  lassign [eco_place_of $iterm] x y
  set inverted [eco_new_net ${cell_name}_out]
  $iterm disconnect
  $iterm connect $inverted
  set cell [eco_cell $cell_name $master_name $x $y]
  [eco_pin $cell A] connect $net
  [eco_pin $cell Y] connect $inverted
  eco_touch $net
}

# Loads reached from a net through buffers, as pairs of load and the net it
# sits on. Inverters end the walk, because they change the value.
proc eco_buffered_loads {net} {
  set found {}
  foreach load [eco_loads $net] {
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[regexp {^BUF} [$master getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend found {*}[eco_buffered_loads [$iterm getNet]]
        }
      }
    } else {
      lappend found [list $load $net]
    }
  }
  return $found
}

# Registers that a load's cell feeds within a few levels of logic. Flat
# synthesis numbers the gates, so a gate is known by the registers it feeds.
proc eco_registers_fed {inst {depth 6}} {
  set found {}
  set front [list $inst]
  set seen [dict create [$inst getName] 1]
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [eco_loads [$iterm getNet]] {
          set reached [$load getInst]
          if {[dict exists $seen [$reached getName]]} {
            continue
          }
          dict set seen [$reached getName] 1
          if {[regexp {^(SDF|DFF)} [[$reached getMaster] getName]]} {
            lappend found [eco_plain [$reached getName]]
          } else {
            lappend next $reached
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# True when every register that the load's cell feeds lies in the scope.
proc eco_in_scope {load scope} {
  set registers [eco_registers_fed [$load getInst]]
  if {[llength $registers] == 0} {
    error "eco: [[$load getInst] getName] feeds no register"
  }
  set inside [llength [lsearch -all $registers $scope]]
  if {$inside > 0 && $inside < [llength $registers]} {
    error "eco: [[$load getInst] getName] feeds registers inside and outside $scope"
  }
  return [expr {$inside > 0}]
}

# Loads of one scope move from the buffer tree of one source pin to that of
# another. Each move is given as {from_pin to_pin}. A load goes onto the net
# that carries the new source to the other loads of its scope, so that the
# tree already reaching that region serves it.
proc eco_swap_sources {inst_name moves scope} {
  set inst [eco_inst $inst_name]
  set loads_by_pin {}
  foreach move $moves {
    foreach pin $move {
      if {[dict exists $loads_by_pin $pin]} {
        continue
      }
      set in_scope {}
      foreach pair [eco_buffered_loads [[eco_pin $inst $pin] getNet]] {
        if {[eco_in_scope [lindex $pair 0] $scope]} {
          lappend in_scope $pair
        }
      }
      if {[llength $in_scope] == 0} {
        error "eco: no load of $inst_name/$pin in $scope"
      }
      dict set loads_by_pin $pin $in_scope
    }
  }

  # Targets are chosen before any load moves.
  set plan {}
  foreach move $moves {
    lassign $move from to
    set counts {}
    foreach pair [dict get $loads_by_pin $to] {
      dict incr counts [[lindex $pair 1] getName]
    }
    set target [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    lappend plan [list $from [eco_net $target]]
  }
  foreach step $plan {
    lassign $step from target
    foreach pair [dict get $loads_by_pin $from] {
      lassign $pair load net
      eco_touch $net
      $load disconnect
      $load connect $target
    }
    eco_touch $target
  }
}

# ----------------------------------------------------------------------------
# Placement and wires
# ----------------------------------------------------------------------------

# Cells of the start are locked while the new ones are legalized, so that
# none of them moves.
proc eco_legalize {} {
  global eco_cells
  set locked {}
  foreach inst [[eco_block] getInsts] {
    if {[lsearch -exact $eco_cells [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The wires of every touched net are taken up, so that the router lays them
# anew to the pins as they now stand.
proc eco_clear_wires {} {
  global eco_nets
  foreach name $eco_nets {
    set net [eco_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net setWireOrdered 0
  }
}

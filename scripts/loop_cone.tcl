# ----------------------------------------------------------------------------
# loop_cone.tcl : engine cones and their failing cells at SS
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow lib common.tcl]
source $flow_dir/lib/stages.tcl
source $flow_dir/$level/setup.tcl

read_technology
read_timing ss
read_db $::env(CONE_DATABASE)
# A placed database has no clock tree yet, so its clocks stay ideal.
set tree_built [expr {[info exists ::env(CONE_TREE_BUILT)] ? $::env(CONE_TREE_BUILT) : 0}]
set ::clock_tree_built $tree_built
read_sdc $::env(SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set_wire_values
estimate_parasitics -placement

set out [open $::env(CONE_REPORT) w]
proc line {text} {
  upvar out out
  puts $out $text
  puts $text
}

# Cells of each engine
# The netlist is flat, so an engine's logic is found from its registers: every
# cell in the fan-in of an engine register, up to the registers before it.
# Clock-tree, tie and tap cells are left out.
proc logic_cells {cells} {
  set found {}
  foreach cell $cells {
    set master [get_property $cell ref_name]
    if {[string match *ICG* $master] || [string match TAPCELL* $master] || [string match TIE* $master]} {
      continue
    }
    if {[string match clkbuf* [get_full_name $cell]]} {
      continue
    }
    lappend found $cell
  }
  return $found
}

set margins {0 -20 -40 -60 -80}
line [format "%-16s %9s %6s   %s" engine registers cone "cells with slack below [join $margins { }] ps"]
set all_failing {}
set engine_registers [dict create]
foreach register [get_cells * -filter "is_sequential == true"] {
  if {[regexp {^(g_engine\[\d+\])\.} [get_full_name $register] -> engine]} {
    dict lappend engine_registers $engine $register
  }
}
dict for {engine registers} $engine_registers {
  set pins [get_pins -of_objects $registers -filter "direction == input"]
  set cone [logic_cells [get_fanin -to $pins -only_cells -flat]]
  set combinational {}
  foreach cell $cone {
    if {![get_property $cell is_sequential]} {
      lappend combinational $cell
    }
  }
  set counts {}
  foreach margin $margins {
    set count 0
    foreach cell $combinational {
      if {[cell_slack $cell] < $margin} {
        incr count
        if {$margin == 0} {
          lappend all_failing [get_full_name $cell]
        }
      }
    }
    lappend counts $count
  }
  line [format "%-16s %9d %6d   %s" $engine [llength $registers] [llength $combinational] [join $counts { }]]
}

# Whole level
set level_failing 0
set level_cells [logic_cells [get_cells *]]
foreach cell $level_cells {
  if {![get_property $cell is_sequential] && [cell_slack $cell] < 0} {
    incr level_failing
  }
}
line [format "level    cells %d, combinational cells below 0 ps %d, of them in an engine cone %d" \
  [llength $level_cells] $level_failing [llength [lsort -unique $all_failing]]]
line [format "worst slack %.1f ps" [sta::worst_slack -max]]
close $out

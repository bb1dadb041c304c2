# ----------------------------------------------------------------------------
# run_handoff.tcl : bank abstract, bank timing model or level SPEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/setup.tcl

# The top of revision B reads the revised cluster's views in place of the
# base ones that its setup names.
if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) ne ""} {
  set block_views $::env(PARTITION_VIEWS)
}

set view   $::env(VIEW)
set output $::env(OUTPUT)
file mkdir [file dirname $output]

# Abstract
if {$view eq "lef"} {
  read_technology
  read_db $build_dir/5_route.odb
  write_abstract_lef -bloat_occupied_layers $output
  exit
}

# Timing model
# One corner a session, so that no other corner's delays reach the model.
# The clocks are propagated, so that it carries the tree's own latency.
if {$view eq "liberty"} {
  set corner $::env(CORNER)
  read_technology
  read_timing $corner
  read_db $build_dir/5_route.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set_wire_values
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set library ${level}_$corner
  if {[info exists ::env(LIBRARY)] && $::env(LIBRARY) ne ""} {
    set library $::env(LIBRARY)
  }
  write_timing_model -library_name $library -cell_name $level $output
  exit
}

# Constraints of the timing model
# Measured on the flat bank of the hand-off's netlists and parasitics. The
# budgets count from the register nearest the mean clock arrival, which the
# model cannot see, and its arcs hold the bank's own tree, which a bound with
# -ignore_clock_latency cannot leave out there. Both are moved to the pin,
# and each budget is widened by the common clock path credit of its port.
if {$view eq "constraints"} {
  set corner   $::env(CORNER)
  set source   $::env(SDC)
  set netlists $::env(HANDOFF_NETLISTS)

  # The flat bank as the flat checks load it, with propagated clocks and the
  # memories' 10% each way, as in the partitions' own constraints.
  source [file join $flow_dir .. scripts read_flat_bank.tcl]
  read_flat_bank $corner [flat_level_files $netlists v] [flat_level_files $netlists spef] $source propagated

  # Early and late rise arrival of the clock at a register pin
  proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
      error "handoff: no rising clock arrival at [get_full_name $pin]"
    }
    return [list $clock $early $late]
  }

  # Early and late rise arrival at the clock's port, after its driving cell.
  # The port reports the source, before that cell, and the first load of its
  # net comes after the routed wire, which the model's arcs hold (about 7 ps
  # on reg_clk at 1 GHz). The capture clock path of a register path starts
  # at the port with the driving cell in it, so it is read there.
  proc port_arrival {clock} {
    global port_arrivals
    if {[dict exists $port_arrivals $clock]} {
      return [dict get $port_arrivals $clock]
    }
    set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set found {}
    foreach delay {max min} {
      foreach end [find_timing_paths -to [get_clocks $clock] -path_delay $delay -group_path_count 20 -endpoint_path_count 1] {
        set clock_path [$end target_clk_path]
        set start [$clock_path start_path]
        lassign [clock_arrival [$clock_path pin]] - early late
        set register [expr {$delay eq "max" ? $early : $late}]
        if {[get_full_name [$start pin]] eq $source && abs([sta::time_sta_ui [$clock_path arrival]] - $register) < 0.01} {
          lappend found [sta::time_sta_ui [$start arrival]]
          break
        }
      }
    }
    if {[llength $found] != 2} {
      error "handoff: no path timed against $clock starts at its port"
    }
    dict set port_arrivals $clock $found
    return $found
  }
  set port_arrivals {}

  # The same from the bank's clock pin, which the model's arcs start at
  proc tree_latency {pin} {
    lassign [clock_arrival $pin] clock early late
    lassign [port_arrival $clock] port_early port_late
    return [list $clock [expr {$early - $port_early}] [expr {$late - $port_late}]]
  }

  proc register_clock_pin {pin} {
    foreach other [get_pins -of_objects [$pin instance]] {
      if {[sta::is_clock $other]} {
        return $other
      }
    }
    error "handoff: [get_full_name $pin] is on no clocked register"
  }

  proc format_ps {value} {
    return [format %.1f $value]
  }

  # Names of the ports of a budget line, from the variables the constraints set
  proc line_ports {ports} {
    return [lsort -dictionary [lmap port [uplevel #0 [list subst $ports]] {get_full_name $port}]]
  }

  proc worst_port_slack {direction name delay} {
    set worst {}
    foreach end [find_timing_paths $direction [get_ports $name] -path_delay $delay \
                   -group_path_count 1 -endpoint_path_count 1] {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    return $worst
  }

  set in [open $source]
  set lines [split [read $in] "\n"]
  close $in
  set out [open $output w]
  set rule [string repeat - 76]
  set description [expr {[string match *shift* $source] ? "scan shift" : "functional mode"}]
  puts $out "# $rule"
  puts $out "# [file tail $output] : bank timing model, $description, [string toupper $corner]"
  puts $out "# $rule"

  # The source banner stays out.
  set body [lrange $lines 3 end]
  set budget_clocks {}

  # Ports of the moved budgets
  set budget_ports {}
  foreach line $body {
    if {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$\w+\s+-(max|min)\s+\S+\s+(.*)$} $line \
           -> command side ports]} {
      set direction [expr {$command eq "set_input_delay" ? "-from" : "-to"}]
      foreach port [line_ports $ports] {
        dict set budget_ports $port $side $direction
      }
    }
  }

  # Common clock path credit of each budget port
  # The model has no tree, so it cannot give back the credit for the clock
  # path that the launching register shares with the reference register. The
  # credit is the rise of the port's worst slack when the credit is turned on.
  # The credit of the path that is worst without it would be too much where a
  # path with less credit then binds.
  set crpr_setting $::sta_crpr_enabled
  set port_slacks {}
  foreach enabled {0 1} {
    set ::sta_crpr_enabled $enabled
    dict for {port checks} $budget_ports {
      dict for {side direction} $checks {
        dict lappend port_slacks $port,$side [worst_port_slack $direction $port $side]
      }
    }
  }
  set ::sta_crpr_enabled $crpr_setting
  set credits {}
  dict for {key found} $port_slacks {
    lassign $found without with
    dict set credits $key [expr {$without eq "" || $with eq "" ? 0.0 : $with - $without}]
  }

  foreach line $body {
    if {[regexp {^source .*/sdc\.tcl$} $line]} {
      continue
    }

    # Budget clocks
    if {[regexp {^set (\w+)\s+\[at_mean_arrival (\w+)\]$} $line -> name clock]} {
      set reference [lindex [at_mean_arrival $clock] end]
      lassign [clock_arrival $reference] - early late
      dict set budget_clocks $name $clock
      puts $out "# $clock reaches [get_full_name $reference], the register nearest the mean,"
      puts $out "# [format_ps $early] ps early and [format_ps $late] ps late."
      puts $out "set ${name}_clock $clock"
      puts $out "set ${name}_early [format_ps $early]"
      puts $out "set ${name}_late  [format_ps $late]"
      continue
    }

    # Port budgets, moved from the register to the pin
    if {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} $line \
           -> command name side budget ports]} {
      if {![dict exists $budget_clocks $name]} {
        error "handoff: no budget clock named $name"
      }
      if {$command eq "set_input_delay"} {
        set shift [expr {$side eq "max" ? "+ \$${name}_late" : "+ \$${name}_early"}]
      } else {
        set shift [expr {$side eq "max" ? "- \$${name}_early" : "- \$${name}_late"}]
      }
      puts $out [format "%-16s -clock \$%s -%s \[expr {%s %s}\] %s" $command ${name}_clock $side $budget $shift $ports]

      # Ports with a credit, widened by it after the budget of the whole line
      set by_credit {}
      foreach port [line_ports $ports] {
        set credit [format_ps [dict get $credits $port,$side]]
        if {$credit > 0} {
          dict lappend by_credit $credit $port
        }
      }
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set widen [expr {$side eq "max" ? "-" : "+"}]
      foreach credit [lsort -real -decreasing [dict keys $by_credit]] {
        puts $out "# The flat bank gives these ports $credit ps of common clock path credit on $check."
        set names [dict get $by_credit $credit]
        for {set first 0} {$first < [llength $names]} {incr first 8} {
          puts $out [format "%-16s -clock \$%s -%s \[expr {%s %s %s %s}\] \[get_ports {%s}\]" \
            $command ${name}_clock $side $budget $shift $widen $credit [join [lrange $names $first [expr {$first + 7}]]]]
        }
      }
      continue
    }

    # Bounds that leave out the clock latency, one port at a time
    if {[regexp {^set_max_delay (\S+) -ignore_clock_latency -(from|to) \[get_ports (.*)\]$} $line \
           -> bound direction pattern]} {
      set pattern [string trim $pattern "{}"]
      puts $out "# Each bound moved by the latency of the register at the far end, at [string toupper $corner]"
      foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
        set port [get_ports $name]
        if {$direction eq "from"} {
          set worst {}
          foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100 -endpoint_path_count 1] {
            lassign [tree_latency [register_clock_pin [$end pin]]] clock early late
            set slack [sta::time_sta_ui [$end slack]]
            if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
              dict set worst $clock [list $slack $early]
            }
          }
          if {[dict size $worst] == 0} {
            error "handoff: no bounded path from $name"
          }
          dict for {clock found} $worst {
            puts $out [format "set_max_delay %s -ignore_clock_latency -from \[get_ports {%s}\] -to \[get_clocks %s\]" \
              [format_ps [expr {$bound - [lindex $found 1]}]] $name $clock]
          }
        } else {
          set end [lindex [find_timing_paths -to $port -path_delay max] 0]
          if {$end eq ""} {
            error "handoff: no bounded path to $name"
          }
          lassign [tree_latency [register_clock_pin [$end startpoint]]] clock early late
          puts $out [format "set_max_delay %s -ignore_clock_latency -to \[get_ports {%s}\]" \
            [format_ps [expr {$bound + $late}]] $name]
        }
      }
      continue
    }

    if {[regexp {at_mean_arrival|-ignore_clock_latency.*get_ports} $line]} {
      error "handoff: cannot carry this line to the model: $line"
    }
    puts $out $line
  }
  close $out
  exit
}

# Parasitics
# The kit gives a single set of extraction rules, so every corner shares
# this one SPEF.
if {$view eq "spef"} {
  read_technology
  read_db $build_dir/6_final.odb
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $output
  exit
}

error "handoff: no view named $view"

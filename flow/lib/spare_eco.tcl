# ----------------------------------------------------------------------------
# spare_eco.tcl : a gate list wired onto unused spare cells
# ----------------------------------------------------------------------------

# A gate list holds, for each gate, {name master {pin net ...} output_pin
# output_net}, and for each existing pin that moves, {instance pin from to}.
# Nets are the netlist's own or the outputs of other gates of the list.
set eco_patch_gates {}
set eco_patch_moves {}
set eco_spares_used {}

# Unused spares by master: the spare's outputs drive nothing.
proc spare_pool {} {
  set pool [dict create]
  foreach inst [[eco_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [eco_loads [$iterm getNet]]] > 0} {
        set used 1
      }
    }
    if {!$used} {
      dict lappend pool [[$inst getMaster] getName] $inst
    }
  }
  return $pool
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Where a net's driver stands: a cell's pin or a port
proc driver_place {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [eco_place_of $driver]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

# The centroid of a gate's known neighbours: drivers of its inputs, the pins
# that move onto its output, and gates of the list already given a spare.
proc gate_centroid {gate placed} {
  global eco_patch_moves
  lassign $gate name master inputs output_pin output_net
  set points {}
  foreach {pin net_name} $inputs {
    if {[dict exists $placed $net_name]} {
      lappend points [dict get $placed $net_name]
    } else {
      set net [[eco_block] findNet $net_name]
      if {$net ne "NULL" && [llength [driver_place $net]] > 0} {
        lappend points [driver_place $net]
      }
    }
  }
  foreach move $eco_patch_moves {
    lassign $move inst_name pin from to
    if {$to eq $output_net} {
      lappend points [eco_place_of [eco_pin [eco_inst $inst_name] $pin]]
    }
  }
  if {[llength $points] == 0} {
    error "eco: gate $name has no placed neighbour"
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Each gate takes the nearest unused spare of its master, in list order. Its
# inputs leave their tie, its output drives the gate's net, and the moved
# pins follow. Nothing is added, so the database keeps its cells.
proc apply_gate_list {} {
  global eco_patch_gates eco_patch_moves eco_spares_used
  set pool [spare_pool]
  set placed [dict create]
  foreach gate $eco_patch_gates {
    lassign $gate name master inputs output_pin output_net
    if {[[eco_block] findNet $output_net] eq "NULL"} {
      eco_new_net $output_net
    }
  }
  foreach gate $eco_patch_gates {
    lassign $gate name master inputs output_pin output_net
    if {![dict exists $pool $master] || [llength [dict get $pool $master]] == 0} {
      error "eco: no unused spare $master left for $name"
    }
    lassign [gate_centroid $gate $placed] x y
    set best ""
    set best_distance ""
    foreach inst [dict get $pool $master] {
      lassign [inst_centre $inst] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    dict set pool $master [lsearch -all -inline -not -exact [dict get $pool $master] $best]

    # Spares are held from repair, and held again once wired.
    $best setDoNotTouch 0
    foreach {pin net_name} $inputs {
      set iterm [eco_pin $best $pin]
      if {[$iterm getNet] ne "NULL"} {
        eco_touch [$iterm getNet]
        $iterm disconnect
      }
      set net [eco_net $net_name]
      $iterm connect $net
      eco_touch $net
    }
    set out [eco_pin $best $output_pin]
    if {[$out getNet] ne "NULL"} {
      error "eco: spare [$best getName] has a net on $output_pin"
    }
    $out connect [eco_net $output_net]
    $best setDoNotTouch 1
    dict set placed $output_net [inst_centre $best]
    lappend eco_spares_used [list $name $master [$best getName] [um $x] [um $y] [um $best_distance]]
  }

  foreach move $eco_patch_moves {
    lassign $move inst_name pin from to kind
    set iterm [eco_pin [eco_inst $inst_name] $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $from} {
      error "eco: $inst_name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $from"
    }
    if {$kind eq "nearest_tie"} {
      set to [nearest_tie [eco_place_of $iterm]]
    }
    eco_touch $net
    $iterm disconnect
    $iterm connect [eco_net $to]
    eco_touch [eco_net $to]
  }
}

# The net of the spare tie cell nearest a point
proc nearest_tie {point} {
  lassign $point x y
  set best ""
  set best_distance ""
  foreach inst [[eco_block] getInsts] {
    if {![string match spare_*_tie [$inst getName]]} {
      continue
    }
    lassign [inst_centre $inst] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no spare tie cell"
  }
  return [[[$best findITerm L] getNet] getName]
}

proc write_spare_use {file} {
  global eco_spares_used
  set out [open $file w]
  puts $out [format "%-28s %-22s %-34s %9s %9s %9s" gate master spare x_um y_um from_centroid_um]
  foreach entry $eco_spares_used {
    puts $out [format "%-28s %-22s %-34s %9.3f %9.3f %9.3f" {*}$entry]
  }
  close $out
}

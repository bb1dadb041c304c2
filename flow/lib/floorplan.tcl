# ----------------------------------------------------------------------------
# floorplan.tcl : outline, tracks, macros, pins, taps and grid steps
# ----------------------------------------------------------------------------

set site_name   asap7sc7p5t
set site_width  0.054
set row_height_grid 0.270
set tap_master  TAPCELL_ASAP7_75t_L
set tap_spacing 25

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Flops are counted at their scan twin's size, because the swap follows the floorplan.
proc placed_area_after_swap {} {
  set db [ord::get_db]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [block_insts] {
    set master [$inst getMaster]
    set scan_name [scan_twin [$master getName]]
    if {$scan_name ne ""} {
      set master [$db findMaster $scan_name]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}

# Every row gets an endcap at each end, and a tap every second tap_spacing.
proc tap_area {width height} {
  global row_height_grid tap_spacing tap_master
  set master [[ord::get_db] findMaster $tap_master]
  set tap [expr {[um [$master getWidth]] * $row_height_grid}]
  set rows [expr {floor($height / $row_height_grid)}]
  return [expr {$rows * (2 + floor($width / (2 * $tap_spacing))) * $tap}]
}

# Core width and height (um) that give the utilization, after the swap and with
# taps. With a width step, the die width plus width_gap is a whole number of
# steps and the height takes up the difference.
proc core_size {utilization aspect {width_step 0} {width_gap 0}} {
  global site_width row_height_grid core_margin
  lassign [placed_area_after_swap] cell_area macro_area
  set area [expr {($cell_area + $macro_area) / $utilization}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set width [expr {sqrt($area / $aspect)}]
    set height [expr {$width * $aspect}]
    set area [expr {($cell_area + $macro_area + [tap_area $width $height]) / $utilization}]
  }
  set width [expr {sqrt($area / $aspect)}]
  if {$width_step > 0} {
    set steps [expr {round(($width + 2 * $core_margin + $width_gap) / $width_step)}]
    set width [expr {$steps * $width_step - $width_gap - 2 * $core_margin}]
  }
  set width [expr {round($width / $site_width) * $site_width}]
  set height [expr {round($area / $width / $row_height_grid) * $row_height_grid}]
  return [list $width $height]
}

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# M2 has seven tracks in every pair of rows, not a plain pitch.
proc make_asap7_tracks {} {
  foreach {layer x_offset x_pitch y_offset y_pitch} {
    M1 0.009 0.036 0.009 0.036
    M3 0.009 0.036 0.009 0.036
    M4 0.009 0.036 0.012 0.048
    M5 0.012 0.048 0.012 0.048
    M6 0.012 0.048 0.016 0.064
    M7 0.016 0.064 0.016 0.064
    M8 0.116 0.080 0.116 0.080
    M9 0.116 0.080 0.116 0.080
  } {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
  }
  foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# x and y give the lower-left corner of the placed outline, in um from the core
# origin. place_macro moves the macro by less than a track so that its pins lie
# on the tracks of their layer, which the router needs to reach them.
proc place_macro_in_core {inst x y orient} {
  set core [[ord::get_db_block] getCoreArea]
  place_macro -macro_name [$inst getName] -orientation $orient \
    -location [list [expr {[um [$core xMin]] + $x}] [expr {[um [$core yMin]] + $y}]]
  $inst setPlacementStatus FIRM
}

proc macro_width {inst} {
  return [um [[$inst getBBox] getDX]]
}

proc macro_height {inst} {
  return [um [[$inst getBBox] getDY]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# pin_edges holds {edge from to patterns}, from and to being fractions of the
# edge, west to east or south to north. Ports that place_pin has fixed keep
# their place.
proc constrain_pins {} {
  global pin_edges
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach {edge from to patterns} $pin_edges {
    set length [expr {$edge eq "top" || $edge eq "bottom" ? [um [$die dx]] : [um [$die dy]]}]
    set names {}
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      if {[[$block findBTerm $name] getFirstPinPlacementStatus] ni {FIRM FIXED LOCKED}} {
        lappend names $name
      }
    }
    if {[llength $names] > 0} {
      set span [format "%.3f-%.3f" [expr {$from * $length}] [expr {$to * $length}]]
      set_io_pin_constraint -region $edge:$span -pin_names $names
    }
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

proc insert_taps {halo} {
  global tap_master tap_spacing
  tapcell -distance $tap_spacing -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo
}

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------

# Followpins on M1 and M2, straps on M5 and M6, and the M6 straps become the supply pins.
# A memory pitch gives the memories M5 straps of their own at that pitch.
proc partition_grid {{memory_pitch {}} {memory_edge {}}} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Memory straps
  # With an edge, each memory master gets its own grid whose pairs keep that
  # distance from both side edges. A via onto the M4 supply stripes within
  # 40 nm of the pin column breaks M4 spacing (R18).
  if {$memory_edge eq ""} {
    define_pdn_grid -name memories -voltage_domains CORE -macro -default \
      -halo {1.0 1.0 1.0 1.0}
    if {$memory_pitch ne {}} {
      add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $memory_pitch \
        -offset [expr {$memory_pitch / 2}]
    }
    add_pdn_connect -grid memories -layers {M4 M5}
    if {$memory_pitch ne {}} {
      add_pdn_connect -grid memories -layers {M5 M6}
    }
  } else {
    set pair 0.312
    foreach master [lsort -unique [lmap inst [macro_insts] {[$inst getMaster] getName}]] {
      set width [um [[[ord::get_db] findMaster $master] getWidth]]
      set count [expr {int(floor(($width - 2 * $memory_edge - $pair) / $memory_pitch)) + 1}]
      define_pdn_grid -name memories_$master -voltage_domains CORE -macro -cells $master \
        -halo {1.0 1.0 1.0 1.0}
      add_pdn_stripe -grid memories_$master -layer M5 -width 0.12 -spacing 0.072 -pitch $memory_pitch \
        -offset [expr {$memory_edge + 0.06}] -number_of_straps $count
      add_pdn_connect -grid memories_$master -layers {M4 M5}
      add_pdn_connect -grid memories_$master -layers {M5 M6}
    }
  }

  pdngen
}

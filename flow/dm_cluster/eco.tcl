# ----------------------------------------------------------------------------
# eco.tcl : dm_cluster revision-B edits
# ----------------------------------------------------------------------------

# Revision B is the base loop with the levels in reverse order and the code
# point mirrored. Each engine gets three edits, all outside the loop's own
# cells: its table counts swap fields, its padded payload bits are inverted,
# and its level register loads the complement.
set eco_inverter      INVx2_ASAP7_75t_L
set eco_wide_inverter INVx4_ASAP7_75t_L
set eco_wide_loads    16
set eco_change_limit  0.02
set eco_engines       {0 1 2 3}

foreach engine $eco_engines {
  set prefix "g_engine\[$engine\].u_engine"
  set scope  [string map {[ \\[ ] \\]} "g_engine\[$engine\].*"]

  # Count order
  # Field p of the table word feeds position 3 - p. Each load moves to the
  # buffer net that already brings the other field into this engine.
  set moves {}
  for {set position 0} {$position < 4} {incr position} {
    for {set bit 0} {$bit < 7} {incr bit} {
      set from [expr {7 * $position + $bit}]
      set to   [expr {7 * (3 - $position) + $bit}]
      lappend moves [list "rd_out\[$from\]" "rd_out\[$to\]"]
    }
  }
  eco_swap_sources u_comp_table.u_ram.u_macro $moves $scope

  # Payload polarity
  # The bit FIFO's padded outputs feed both the first code point and the
  # shift-in, so one inverter a bit covers both. A net of more than
  # eco_wide_loads loads gets INVx4, since a window bit's 36 loads behind
  # INVx2 left a 100 ps slew in the loop at 1,000 ps.
  foreach {name count} {window 8 head 10} {
    for {set bit 0} {$bit < $count} {incr bit} {
      set net_name "$prefix.$name\[$bit\]"
      set master $eco_inverter
      if {[llength [eco_loads [eco_net $net_name]]] > $eco_wide_loads} {
        set master $eco_wide_inverter
      }
      eco_invert_net $net_name eco_engine${engine}_$name$bit $master
    }
  }

  # Level complement
  for {set bit 0} {$bit < 2} {incr bit} {
    set register [eco_find_inst [format {^g_engine\[%d\]\.u_engine\.amp_level\[%d\]} $engine $bit]]
    eco_invert_pin $register D eco_engine${engine}_level$bit $eco_inverter
  }
}

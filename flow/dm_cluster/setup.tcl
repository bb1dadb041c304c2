# ----------------------------------------------------------------------------
# setup.tcl : dm_cluster settings by stage
# ----------------------------------------------------------------------------

# Views
set macro_masters     {fakeram7_64x21 fakeram7_64x28}
set block_views       {}

# Floorplan
set utilization       0.54

# The outline is frozen with the RTL and held by the die area limit, so the
# core is given here. core_size derives it from the netlist for a new outline.
set frozen_core       {84.024 93.150}
set aspect            1.0
set core_margin       1.08
set macro_halo        1.0
set pin_layers        {M4 M5}
set supply_pin_layer  M6
set routing_layers    {M2 M6}
set pin_edges {
  bottom 0.0 1.0 {clk rst scan_en scan_in* scan_out* pay_* amp_* cfg_*}
}

# The die width plus an 11 um channel is a whole number of the top's 10.8 um M7
# pitch, so that the four clusters see their M7 straps at the same places.
set width_step        10.8
set width_gap         11.0

# Scan: eight chains on scan_in[7:0] and scan_out[7:0]
set scan_enable       scan_en
set scan_chains       {clk 0 8}
set scan_exclude      {}
set scan_limit        400

# Placement
set place_density     0.70
# The scan enable's tree gained up to 7% of slew from routing (R14), so
# repair aims 20% under the limit.
set slew_margin       20
set repair_dont_use   {*_SL}

# Spares
# About 1% of the cells, in groups over the whole core, the engines' quadrants
# included. Points over the memories are dropped.
set spare_clock       clk
set spare_fields      {even plain core 6 6}

# Clock tree stage
set setup_margin      0
set hold_margin       15
set slvt_cap          25

# ECO
# Revision B inverts these nets in the routed layout.
set eco_hold_nets     [list {*u_engine.window\[*\]} {*u_engine.head\[*\]}]

# Reports
set loop_registers    {*u_engine.range_width* *u_engine.code*}

# Speed grade
# The 1 GHz grade changes only the settings that its own file names.
if {$grade ne ""} {
  source $flow_dir/$level/setup_$grade.tcl
}

# ----------------------------------------------------------------------------
# setup.tcl : dm_hub settings by stage
# ----------------------------------------------------------------------------

# Views
set macro_masters     {fakeregfile_128x64}
set block_views       {}

# Floorplan
set utilization       0.52
set aspect            1.0
set core_margin       1.08
set macro_halo        1.0
set pin_layers        {M4 M5}
set supply_pin_layer  M6
set routing_layers    {M2 M6}
set pin_edges {
  top    0.0 1.0 {fec_*}
  right  0.0 1.0 {syn_*}
  bottom 0.0 0.5 {clk rst scan_en scan_in* scan_out* pay_* amp_* seq_* cfg_*}
}

# Scan: sixteen chains on scan_in[15:0] and scan_out[15:0]
set scan_enable       scan_en
set scan_chains       {clk 0 16}
set scan_exclude      {}
set scan_limit        400

# Placement
set place_density     0.70
set slew_margin       0
set repair_dont_use   {*_SL}

# Spares
# An even field, and a field of logic cells over the level table, where a
# change of the level rule lands.
set spare_clock       clk
set spare_fields      {
  even   plain core 7 6
  mapper logic {u_mapper.level_table*} 4 6
}

# Clock tree stage
set setup_margin      0
set hold_margin       15
set slvt_cap          25

# Reports
set loop_registers    {}

# Speed grade
# The 1 GHz grade changes only the settings that its own file names.
if {$grade ne ""} {
  source $flow_dir/$level/setup_$grade.tcl
}

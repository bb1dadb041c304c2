# ----------------------------------------------------------------------------
# dm_hub_1ghz.func.sdc : hub partition, functional mode, 1 GHz
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The corner-turn SRAM view is typical only, so it takes 10% each way.
set sram_cells [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------

# Functional mode runs with scan shift off.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# FEC input and synthesis output
# ----------------------------------------------------------------------------

# The bank gives these ports 500 ps (fec) and 445 ps (syn) outside its own
# pins. Between those pins and the hub lie the top's port buffer, about
# 10 um of wire to the hub's edge and, on the outputs, the gate that clears
# them in reset. These add up to 50 ps at SS, so the hub gets 550 ps and
# 495 ps.
set fec_inputs [get_ports {fec_data[*] fec_valid}]
set_input_delay  {*}$outside -max 550 $fec_inputs
set_input_delay  {*}$outside -min 0   $fec_inputs
set_output_delay {*}$outside -max 550 [get_ports fec_ready]
set_output_delay {*}$outside -min 0   [get_ports fec_ready]
set_output_delay {*}$outside -max 495 [get_ports syn_*]
set_output_delay {*}$outside -min 0   [get_ports syn_*]

# ----------------------------------------------------------------------------
# Cluster links, descriptors, gains and scan chains
# ----------------------------------------------------------------------------

# Both ends of a link are registered, so the top-level wire gets 70% of the
# period (700 ps) and the hub keeps one flop next to each pin. The scan
# chains start and end at flops too, and take the same budget.
set link_inputs  [get_ports {scan_in[*] amp_* seq_valid seq_subcarrier[*] seq_entry[*] seq_k[*] cfg_gain[*]}]
set link_outputs [get_ports {scan_out[*] pay_* seq_ready seq_done seq_done_entry[*]}]
set_input_delay  {*}$outside -max 700 $link_inputs
set_input_delay  {*}$outside -min 0   $link_inputs
set_output_delay {*}$outside -max 700 $link_outputs
set_output_delay {*}$outside -min 0   $link_outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst leaves one top register through a link stage beside the pin, and then
# fans out to every flop of the hub, so it gets half the period inside.
set_input_delay {*}$outside -max 500 [get_ports rst]
set_input_delay {*}$outside -min 0   [get_ports rst]

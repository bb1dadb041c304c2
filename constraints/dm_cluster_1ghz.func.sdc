# ----------------------------------------------------------------------------
# dm_cluster_1ghz.func.sdc : matcher cluster, functional mode, 1 GHz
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

# The SRAM views are typical only, so they take 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_64x21 */fakeram7_64x28}]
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

# ----------------------------------------------------------------------------
# Links and scan chains
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Both ends of a link are registered, so the top-level wire gets 70% of the
# period (700 ps) and the cluster keeps one flop next to each pin. The scan
# chains start and end at flops too, and take the same budget.
set link_inputs  [get_ports {scan_in[*] pay_* cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set link_outputs [get_ports {scan_out[*] amp_* cfg_ack cfg_rdata[*]}]
set_input_delay  {*}$outside -max 700 $link_inputs
set_input_delay  {*}$outside -min 0   $link_inputs
set_output_delay {*}$outside -max 700 $link_outputs
set_output_delay {*}$outside -min 0   $link_outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst leaves one top register through a link stage beside the pin, and then
# fans out to every flop of the cluster, so it gets half the period inside.
set_input_delay {*}$outside -max 500 [get_ports rst]
set_input_delay {*}$outside -min 0   [get_ports rst]

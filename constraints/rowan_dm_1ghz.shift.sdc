# ----------------------------------------------------------------------------
# rowan_dm_1ghz.shift.sdc : distribution matcher bank, scan shift, 1 GHz
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------

# Shift mode holds scan_en high, so every chain shifts and the engine clock
# gates stay open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set access [at_mean_arrival reg_clk]

# ----------------------------------------------------------------------------
# Scan chains and data ports (clk)
# ----------------------------------------------------------------------------

# Half the 10 ns shift period each way. Chains 0 to 54 shift on clk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain <= 54} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs  [get_ports [concat $core_scan_in {fec_data[*] fec_valid}]]
set core_outputs [get_ports [concat $core_scan_out {fec_ready syn_*}]]
set_input_delay  {*}$core -max 5000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ----------------------------------------------------------------------------
# Register port and its chain (reg_clk)
# ----------------------------------------------------------------------------

# Chain 55 holds the reg_clk flops, so its ports count from reg_clk.
set access_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[55]}]
set access_outputs [get_ports {reg_ack reg_rdata[*] reg_error scan_out[55]}]
set_input_delay  {*}$access -max 5000 $access_inputs
set_input_delay  {*}$access -min 0    $access_inputs
set_output_delay {*}$access -max 5000 $access_outputs
set_output_delay {*}$access -min 0    $access_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and reg_rst_n are asynchronous and reach only the reset
# synchronizers, which assert at once and release on their own clock. Bound
# the wire to them by one functional core period and drop the hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Register handshake between reg_clk and clk
# ----------------------------------------------------------------------------

# The synchronizer flops stay out of the chains, so the handshake crossings
# remain in shift mode. They keep the functional bound of one core period,
# since the request and acknowledge pass two-flop synchronizers while the
# words beside them stay held.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

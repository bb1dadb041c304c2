# ----------------------------------------------------------------------------
# rowan_dm_1ghz.func.sdc : distribution matcher bank, functional mode, 1 GHz
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 1000  [get_ports clk]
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

# Functional mode runs with scan shift off.
set_case_analysis 0 [get_ports scan_en]

# The chains carry no data in functional mode, since scan_en at 0 keeps
# scan_in from every register and the tester reads scan_out only in shift
# mode. Their pins are bounded by one core period all the same, with no
# hold check, and the shift mode times the chains.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set access [at_mean_arrival reg_clk]

# ----------------------------------------------------------------------------
# FEC input and synthesis output (clk)
# ----------------------------------------------------------------------------

set fec_inputs [get_ports {fec_data[*] fec_valid}]
set_input_delay  {*}$core -max 500 $fec_inputs
set_input_delay  {*}$core -min 0   $fec_inputs
set_output_delay {*}$core -max 500 [get_ports fec_ready]
set_output_delay {*}$core -min 0   [get_ports fec_ready]
set_output_delay {*}$core -max 445 [get_ports syn_*]
set_output_delay {*}$core -min 0   [get_ports syn_*]

# ----------------------------------------------------------------------------
# Register port (reg_clk)
# ----------------------------------------------------------------------------

set access_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set access_outputs [get_ports {reg_ack reg_rdata[*] reg_error}]
set_input_delay  {*}$access -max 5000 $access_inputs
set_input_delay  {*}$access -min 0    $access_inputs
set_output_delay {*}$access -max 5000 $access_outputs
set_output_delay {*}$access -min 0    $access_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and reg_rst_n are asynchronous and reach only the reset
# synchronizers, which assert at once and release on their own clock. Bound
# the wire to them by one core period and drop the hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Register handshake between reg_clk and clk
# ----------------------------------------------------------------------------

# The request level enters clk through a two-flop synchronizer while address,
# write data and the write flag stay held. The held words need only arrive
# before the synchronized request, so one core period bounds them all.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The acknowledge level enters reg_clk through a two-flop synchronizer while
# read data and the error flag stay held, so one core period bounds them too.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

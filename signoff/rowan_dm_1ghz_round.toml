# ----------------------------------------------------------------------------
# rowan_dm_1ghz_round.toml : top-level sign-off configuration, metal revision 1, 1 GHz grade
# ----------------------------------------------------------------------------

include = "signoff/rowan_dm_1ghz.limits.toml"
design  = "build/1ghz/round/designs/rowan_dm.json"
name    = "rowan_dm_1ghz_round"

[files]
synth = "build/1ghz/round/rowan_dm/synth/synth.v"
def   = "build/1ghz/round/rowan_dm/6_final.def"
gds   = "build/1ghz/round/rowan_dm/6_final.gds"

# Metal-only ECO against the spare base
# No exception: base layers, pins, outline and clock tree all stay, so the
# check shows that no cell, spare or other, was added, moved or resized.
[frozen]
start  = "build/1ghz/rowan_dm/6_final.def"
keep   = ["base_layers", "pins", "outline", "clock_tree"]
reason = "metal revision 1 rewires spare cells of the routed base in metal and via layers only"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/rowan_dm_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rowan_dm_1ghz.shift.sdc"]

# Hardened partitions, with the views that their layouts write and the
# power of their own runs of the grade
[[macro]]
name  = "dm_cluster"
lef   = "build/1ghz/dm_cluster/views/dm_cluster.lef"
gds   = "build/1ghz/dm_cluster/6_final.gds"
lib   = { slow = "build/1ghz/dm_cluster/views/dm_cluster_ss.lib", typical = "build/1ghz/dm_cluster/views/dm_cluster_tt.lib", fast = "build/1ghz/dm_cluster/views/dm_cluster_ff.lib" }
report = "build/signoff/dm_cluster_1ghz/report.json"

[[macro]]
name  = "dm_hub"
lef   = "build/1ghz/round/dm_hub/views/dm_hub.lef"
gds   = "build/1ghz/round/dm_hub/6_final.gds"
lib   = { slow = "build/1ghz/round/dm_hub/views/dm_hub_ss.lib", typical = "build/1ghz/round/dm_hub/views/dm_hub_tt.lib", fast = "build/1ghz/round/dm_hub/views/dm_hub_ff.lib" }
report = "build/signoff/dm_hub_1ghz_round/report.json"

# Memories inside the partitions
[[macro]]
name  = "fakeram7_64x21"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x21.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x21.lib"
model = ["rtl/models/fakeram7_64x21.sv"]

[[macro]]
name  = "fakeram7_64x28"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x28.lib"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Crossings between clk and reg_clk
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
reason = "asynchronous pins that reach only the reset synchronizers of both clocks"

# The request level is the low bit of the reg side's state register.
[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.u_reg_side.state[0]", "u_regport.u_reg_side.reg_online_level", "u_regport.u_core_side.core_ack_level"]
reason = "request, online and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.u_reg_side.reg_hold_*"]
reason = "write flag, address and write data held from the request until the acknowledge, read once the request is synchronized"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.u_core_side.core_response_*"]
reason = "read data and error held while the acknowledge level is high, read once it is synchronized"

# In functional mode scan_en = 0 deselects every scan input, so the chain
# inputs carry nothing; shift mode times them against their clocks.
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["scan_in"]
reason = "scan inputs reach only the scan pins of the chains' flops, which scan_en = 0 deselects in functional mode"

# Netlist structure
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[31]", "reg_wdata[30]", "reg_wdata[29]", "reg_wdata[28]"]
reason = "the widest register field is the 28-bit composition word, and the port keeps the 32-bit width of the DSP's register bus"

# Test
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload,seed=1,period_ns=1.0"

# The bench's rounding runs, beyond its twelve
[[extra_bench]]
top      = "rowan_dm_tb"
files    = ["build/1ghz/round/src/rtl/dm_clock_gate.sv", "build/1ghz/round/src/rtl/dm_cluster.sv",
            "build/1ghz/round/src/rtl/dm_comp_table.sv", "build/1ghz/round/src/rtl/dm_config.sv",
            "build/1ghz/round/src/rtl/dm_engine.sv",
            "build/1ghz/round/src/rtl/dm_engine_bit_fifo.sv",
            "build/1ghz/round/src/rtl/dm_engine_booth.sv",
            "build/1ghz/round/src/rtl/dm_engine_boundary.sv",
            "build/1ghz/round/src/rtl/dm_engine_precompute.sv",
            "build/1ghz/round/src/rtl/dm_engine_reciprocal.sv",
            "build/1ghz/round/src/rtl/dm_engine_renormalize.sv",
            "build/1ghz/round/src/rtl/dm_engine_shadow.sv",
            "build/1ghz/round/src/rtl/dm_engine_shift.sv",
            "build/1ghz/round/src/rtl/dm_payload_buffer.sv",
            "build/1ghz/round/src/rtl/dm_ram_64x21.sv", "build/1ghz/round/src/rtl/dm_ram_64x28.sv",
            "build/1ghz/round/src/rtl/dm_regport.sv",
            "build/1ghz/round/src/rtl/dm_regport_core_side.sv",
            "build/1ghz/round/src/rtl/dm_regport_reg_side.sv",
            "build/1ghz/round/src/rtl/dm_reset_sync.sv",
            "build/1ghz/round/src/rtl/dm_sequencer.sv", "build/1ghz/round/src/rtl/dm_sync.sv",
            "build/1ghz/round/src/rtl/rowan_dm.sv", "build/1ghz/round/src/tb/dm_model_pkg.sv",
            "build/1ghz/round/src/tb/dm_bench_pkg.sv", "build/1ghz/round/src/tb/dm_reg_master.sv",
            "build/1ghz/round/src/tb/rowan_dm_tb.sv"]
inc      = ["build/1ghz/round/src"]
plusargs = ["+test=rounding +seed=13 +period_ns=1.0", "+test=gain_sweep +seed=14 +period_ns=1.0"]

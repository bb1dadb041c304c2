# ----------------------------------------------------------------------------
# dm_hub_1ghz_round.toml : hub partition sign-off configuration, metal revision 1, 1 GHz grade
# ----------------------------------------------------------------------------

include = ["signoff/dm_hub_1ghz.limits.toml", "signoff/dm_hub_1ghz.sources.toml"]
design  = "build/1ghz/round/designs/dm_hub.json"
name    = "dm_hub_1ghz_round"

[files]
synth = "build/1ghz/round/dm_hub/synth/synth.v"
def   = "build/1ghz/round/dm_hub/6_final.def"
gds   = "build/1ghz/round/dm_hub/6_final.gds"

# Metal-only ECO against the spare base
# No exception: base layers, pins, outline and clock tree all stay, so the
# check shows that no cell, spare or other, was added, moved or resized.
[frozen]
start  = "build/1ghz/dm_hub/6_final.def"
keep   = ["base_layers", "pins", "outline", "clock_tree"]
reason = "metal revision 1 rewires spare cells of the routed base in metal and via layers only"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/dm_hub_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dm_hub.shift.sdc"]

# Port budgets of the partition, which the top's links follow
[[timing.port]]
name      = "rst"
modes     = ["func"]
input_ns  = [0.0, 0.500]        # one top register, then the reset tree inside
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "fec_*"
modes     = ["func"]
input_ns  = [0.0, 0.55]         # the bank's 500 ps and 50 ps from its pins to the hub
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "syn_*"
modes     = ["func"]
output_ns = [0.0, 0.495]        # the bank's 445 ps and 50 ps from the hub to its pins
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.700]        # 70% of the period to the registered top-level link
output_ns = [0.0, 0.700]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]          # half the 100 MHz shift period each way
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Memory
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/models/fakeregfile_128x64.sv"]

# The clusters' memories, simulated in the top's testbench around the hub
[[macro]]
name  = "fakeram7_64x21"
model = ["rtl/models/fakeram7_64x21.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# Test
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload,seed=1,period_ns=1.0"
from_ns  = "workload_from_ns"
to_ns    = "workload_to_ns"

# The bank's bench, which sees the hub only through the bank's ports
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
plusargs = ["+test=workload +seed=1 +period_ns=1.0", "+test=random +seed=2 +period_ns=1.0",
            "+test=random +seed=3 +period_ns=1.0", "+test=exhaust +seed=4 +period_ns=1.0",
            "+test=oversize +seed=10 +period_ns=1.0", "+test=backlog +seed=5 +period_ns=1.0",
            "+test=starve +seed=11 +period_ns=1.0", "+test=late +seed=12 +period_ns=1.0",
            "+test=registers +seed=6 +period_ns=1.0", "+test=core_reset +seed=7 +period_ns=1.0",
            "+test=port_reset +seed=8 +period_ns=1.0", "+test=reg_reset +seed=9 +period_ns=1.0"]

# The bank bench's rounding runs, beyond its twelve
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

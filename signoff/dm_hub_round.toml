# ----------------------------------------------------------------------------
# dm_hub_round.toml : hub partition sign-off configuration, metal revision 1
# ----------------------------------------------------------------------------

include = ["signoff/dm_hub.limits.toml", "signoff/dm_hub.sources.toml"]
design  = "build/round/designs/dm_hub.json"
name    = "dm_hub_round"

[files]
synth = "build/round/dm_hub/synth/synth.v"
def   = "build/round/dm_hub/6_final.def"
gds   = "build/round/dm_hub/6_final.gds"

# Metal-only ECO against the spare base
# No exception: base layers, pins, outline and clock tree all stay, so the
# check shows that no cell, spare or other, was added, moved or resized.
[frozen]
start  = "build/dm_hub/6_final.def"
keep   = ["base_layers", "pins", "outline", "clock_tree"]
reason = "metal revision 1 rewires spare cells of the routed base in metal and via layers only"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/dm_hub.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dm_hub.shift.sdc"]

# Port budgets of the partition, which the top's links follow
[[timing.port]]
name      = "rst"
modes     = ["func"]
input_ns  = [0.0, 0.556]        # one top register, then the reset tree inside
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
input_ns  = [0.0, 0.778]        # 70% of the period to the registered top-level link
output_ns = [0.0, 0.778]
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
workload = "test=workload,seed=1"
from_ns  = "workload_from_ns"
to_ns    = "workload_to_ns"

# The bank's bench, which sees the hub only through the bank's ports
[[extra_bench]]
top      = "rowan_dm_tb"
files    = ["build/round/src/rtl/dm_clock_gate.sv", "build/round/src/rtl/dm_cluster.sv",
            "build/round/src/rtl/dm_comp_table.sv", "build/round/src/rtl/dm_config.sv",
            "build/round/src/rtl/dm_engine.sv", "build/round/src/rtl/dm_engine_bit_fifo.sv",
            "build/round/src/rtl/dm_engine_booth.sv", "build/round/src/rtl/dm_engine_boundary.sv",
            "build/round/src/rtl/dm_engine_precompute.sv",
            "build/round/src/rtl/dm_engine_reciprocal.sv",
            "build/round/src/rtl/dm_engine_renormalize.sv",
            "build/round/src/rtl/dm_engine_shadow.sv", "build/round/src/rtl/dm_engine_shift.sv",
            "build/round/src/rtl/dm_payload_buffer.sv", "build/round/src/rtl/dm_ram_64x21.sv",
            "build/round/src/rtl/dm_ram_64x28.sv", "build/round/src/rtl/dm_regport.sv",
            "build/round/src/rtl/dm_regport_core_side.sv",
            "build/round/src/rtl/dm_regport_reg_side.sv", "build/round/src/rtl/dm_reset_sync.sv",
            "build/round/src/rtl/dm_sequencer.sv", "build/round/src/rtl/dm_sync.sv",
            "build/round/src/rtl/rowan_dm.sv", "build/round/src/tb/dm_model_pkg.sv",
            "build/round/src/tb/dm_bench_pkg.sv", "build/round/src/tb/dm_reg_master.sv",
            "build/round/src/tb/rowan_dm_tb.sv"]
inc      = ["build/round/src"]
plusargs = ["+test=workload +seed=1", "+test=random +seed=2", "+test=random +seed=3", "+test=exhaust +seed=4",
            "+test=oversize +seed=10", "+test=backlog +seed=5", "+test=starve +seed=11", "+test=late +seed=12",
            "+test=registers +seed=6", "+test=core_reset +seed=7", "+test=port_reset +seed=8",
            "+test=reg_reset +seed=9"]

# The bank bench's rounding runs, beyond its twelve
[[extra_bench]]
top      = "rowan_dm_tb"
files    = ["build/round/src/rtl/dm_clock_gate.sv", "build/round/src/rtl/dm_cluster.sv",
            "build/round/src/rtl/dm_comp_table.sv", "build/round/src/rtl/dm_config.sv",
            "build/round/src/rtl/dm_engine.sv", "build/round/src/rtl/dm_engine_bit_fifo.sv",
            "build/round/src/rtl/dm_engine_booth.sv", "build/round/src/rtl/dm_engine_boundary.sv",
            "build/round/src/rtl/dm_engine_precompute.sv",
            "build/round/src/rtl/dm_engine_reciprocal.sv",
            "build/round/src/rtl/dm_engine_renormalize.sv",
            "build/round/src/rtl/dm_engine_shadow.sv", "build/round/src/rtl/dm_engine_shift.sv",
            "build/round/src/rtl/dm_payload_buffer.sv", "build/round/src/rtl/dm_ram_64x21.sv",
            "build/round/src/rtl/dm_ram_64x28.sv", "build/round/src/rtl/dm_regport.sv",
            "build/round/src/rtl/dm_regport_core_side.sv",
            "build/round/src/rtl/dm_regport_reg_side.sv", "build/round/src/rtl/dm_reset_sync.sv",
            "build/round/src/rtl/dm_sequencer.sv", "build/round/src/rtl/dm_sync.sv",
            "build/round/src/rtl/rowan_dm.sv", "build/round/src/tb/dm_model_pkg.sv",
            "build/round/src/tb/dm_bench_pkg.sv", "build/round/src/tb/dm_reg_master.sv",
            "build/round/src/tb/rowan_dm_tb.sv"]
inc      = ["build/round/src"]
plusargs = ["+test=rounding +seed=13", "+test=gain_sweep +seed=14"]

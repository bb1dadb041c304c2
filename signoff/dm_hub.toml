# ----------------------------------------------------------------------------
# dm_hub.toml : hub partition sign-off configuration
# ----------------------------------------------------------------------------

include = ["signoff/dm_hub.limits.toml", "signoff/dm_hub.sources.toml"]
design  = "designs/dm_hub.json"

[files]
synth = "build/dm_hub/synth/synth.v"
def   = "build/dm_hub/6_final.def"
gds   = "build/dm_hub/6_final.gds"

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

# The hub's own bench, which sees the cluster links
[[extra_bench]]
top      = "dm_hub_bench_tb"
files    = ["rtl/models/fakeregfile_128x64.sv", "tests/hub/dm_hub_bench_tb.sv"]
plusargs = ["+test=edges +seed=1", "+test=credits +seed=2", "+test=late +seed=3", "+test=reset +seed=4",
            "+test=random +seed=5", "+test=credits +seed=6", "+test=late +seed=7"]

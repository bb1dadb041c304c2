# ----------------------------------------------------------------------------
# dm_cluster_1ghz.toml : matcher cluster sign-off configuration, 1 GHz grade
# ----------------------------------------------------------------------------

include = ["signoff/dm_cluster_1ghz.limits.toml", "signoff/dm_cluster_1ghz.sources.toml"]
design  = "designs/dm_cluster_1ghz.json"

[files]
synth = "build/1ghz/dm_cluster/synth/synth.v"
def   = "build/1ghz/dm_cluster/6_final.def"
gds   = "build/1ghz/dm_cluster/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/dm_cluster_1ghz.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dm_cluster.shift.sdc"]

# Port budgets of the partition, which the top's links follow
[[timing.port]]
name      = "rst"
modes     = ["func"]
input_ns  = [0.0, 0.500]        # one top register, then the reset tree inside
driver    = "BUFx4_ASAP7_75t_L"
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

# Memories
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

# The hub's memory, simulated in the top's testbench around the cluster
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Netlist structure
[[allow]]
what   = "unread_input"
names  = ["pay_start"]
reason = "engines tell a frame's start word from its payload words by counting, so the link's start flag has no load inside the cluster"

# Test
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload,seed=1,period_ns=1.0"

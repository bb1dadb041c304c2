# ----------------------------------------------------------------------------
# rowan_dm_1ghz.toml : top-level sign-off configuration, 1 GHz grade
# ----------------------------------------------------------------------------

include = "signoff/rowan_dm_1ghz.limits.toml"
design  = "designs/rowan_dm_1ghz.json"

[files]
synth = "build/1ghz/rowan_dm/synth/synth.v"
def   = "build/1ghz/rowan_dm/6_final.def"
gds   = "build/1ghz/rowan_dm/6_final.gds"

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
lef   = "build/1ghz/dm_hub/views/dm_hub.lef"
gds   = "build/1ghz/dm_hub/6_final.gds"
lib   = { slow = "build/1ghz/dm_hub/views/dm_hub_ss.lib", typical = "build/1ghz/dm_hub/views/dm_hub_tt.lib", fast = "build/1ghz/dm_hub/views/dm_hub_ff.lib" }
report = "build/signoff/dm_hub_1ghz/report.json"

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

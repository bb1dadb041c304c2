# Rowan-DM distribution matcher bank, 1 GHz grade: top level with four clusters and the hub
kind = "block"
kit = "asap7"
cells = 20000                  # twice the planned 10,000 cells of the top level's own logic

[limits]
ir_drop_pct = 2.0              # the bank level's share of the 3% rail budget; each partition holds 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0                # 1 GHz grade at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "shift"]
period_ns = 10.0               # register port at 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.033]

# FEC encoder input and its ready
[[timing.port]]
name = "fec_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Synthesis bank output
[[timing.port]]
name = "syn_*"
modes = ["func"]
output_ns = [0.0, 0.445]
load_ff = 10

# Register port
[[timing.port]]
name = "reg_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Every other port in scan shift (scan chains first), half the 100 MHz shift period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Drive and load of the remaining ports in functional mode (clocks, resets, scan)
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput of the sustained workload, printed by the bench as 'FIGURE levels_per_cycle N'
[[goal]]
figure = "bench_levels_per_cycle"
min = 16.0

# The released outline, so that the grade is a drop-in: the partition row with its channels and the south strip, 3:1
[[goal]]
figure = "die_area_um2"
max = 80024

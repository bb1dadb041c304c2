# Hub partition, 1 GHz grade: input aligner, corner turn and level mapper
kind = "block"
kit = "asap7"
cells = 38000                  # twice the planned 19,000 cells of the hub

[limits]
ir_drop_pct = 1.0              # the hub's share of the 3% rail budget; the bank level holds 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 3.89   # the specification's 3.5 mW at 900 MHz, scaled to 1 GHz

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

# The released outline, so that the grade is a drop-in: 52% starting utilization on a near-square core
[[goal]]
figure = "die_area_um2"
max = 8270

# ----------------------------------------------------------------------------
# clock.tcl : rowan_dm clock trunk and branch settings
# ----------------------------------------------------------------------------

# Trunk
# clk enters at the south-west corner and runs east in the strip to a branch
# point near the middle of the row, which feeds the five partition clock pins.
# The trunk's wires keep the least width at double spacing, because the width
# tables of M2 to M7 hold no double width and the router would taper it.
set clock_port        clk
set trunk_buffers     {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set trunk_rule        {width 1 spacing 2}
set partition_pins    {u_cluster0/clk u_cluster1/clk u_cluster2/clk u_cluster3/clk u_hub/clk}

# The top's own registers hang on a branch as late as a partition pin plus the
# partitions' own insertion delay, so that every register of the bank meets one
# latency target. That delay is the mean register latency of each partition's
# routed run at SS.
set partition_clock_reports [list \
  dm_cluster $build_root/dm_cluster/reports/5_route.clock.rpt \
  dm_hub     $build_root/dm_hub/reports/5_route.clock.rpt]

# Budgets (ps)
set insertion_budget  595
set trunk_budget      250
set skew_budget       100

# reg_clk
set reg_clock_port    reg_clk

# Build
# The trunk's buffers stand in one row near the top of the strip, 100 um apart
# at most. The centre driver is sized from the candidates to match the other
# branches. The register tree is built below its branch, and delay buffers go
# in ahead of it until it is as late as the partitions' registers.
set trunk_y           48.6
set trunk_step        100.0
set centre_candidates {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set delay_cell        BUFx4_ASAP7_75t_L
set clock_layers      {M4 M7}
set clock_wire_layer  M5
set memory_clock_pins {}
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_options [list -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -max_skew 30]

# ----------------------------------------------------------------------------
# setup_1ghz.tcl : dm_cluster settings of the 1 GHz grade
# ----------------------------------------------------------------------------

# Placement
# Setup is repaired at placement as well, LVT first, and SLVT is then
# assigned by slack. The grade's first trial at 1,000 ps needed 6,156 swaps
# (18.7% of the cluster) to reach 0 ps after the tree.
set place_setup_repair 1

# Threshold swap
# Each engine's cone may take 1,800 SLVT cells and the rest of the cluster
# 400, 7,600 in all, which is 23% of the cluster against the cap of 25%.
set vt_group_pattern  {^(g_engine\[\d+\])\.}
set vt_budgets        {g_engine[0] 1800 g_engine[1] 1800 g_engine[2] 1800 g_engine[3] 1800 other 400}
set vt_target         20
set vt_step           10

# Fill
set filler_masters    {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ----------------------------------------------------------------------------
# eco_rounding.tcl : dm_hub metal revision 1 on its spare cells
# ----------------------------------------------------------------------------

# The gate list is designed against this layout's own netlist and proved by
# simulation before it is read here.
source $::env(PATCH_TCL)
apply_gate_list

# ----------------------------------------------------------------------------
# setup_1ghz.tcl : rowan_dm settings of the 1 GHz grade
# ----------------------------------------------------------------------------

# Grid
# The memories' and the cores' power rise with the clock, which takes the
# 900 MHz grade's worst drop of 1.88% (on the hub's memories) to about 2.1%
# against the top's 2%. The M8 and M9 mesh is twice as dense, which halves
# both the mesh's own resistance and the M7 run from each M8 strap. M7 keeps
# its pitch, so the partitions' feed points stay where they are.
set mesh_pitch        10.8

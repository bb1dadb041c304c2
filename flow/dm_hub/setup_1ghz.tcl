# ----------------------------------------------------------------------------
# setup_1ghz.tcl : dm_hub settings of the 1 GHz grade
# ----------------------------------------------------------------------------

# The hub met 1,000 ps with the 900 MHz grade's settings and LVT alone (R38),
# so nothing is changed here.

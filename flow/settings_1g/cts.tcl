# ------------------------------------------------------------------
# cts.tcl  clock tree settings of the 1 GHz grade
# ------------------------------------------------------------------

# Port registers within 5% of the 1000 ps period of the mean arrival
set port_register_gap  50.0

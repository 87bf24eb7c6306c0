# ------------------------------------------------------------------
# cts.tcl  clock tree settings of the 1 GHz grade
# ------------------------------------------------------------------

# Port registers within 5% of the 1000 ps period of the mean arrival
set port_register_gap  50.0

# Macro feeds and register tree tuned again on global routes
set tree_route_balance 1
set feed_route_trim    1

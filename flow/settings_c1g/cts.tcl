# ------------------------------------------------------------------
# cts.tcl  clock tree settings of the compact derivative at 1 GHz
# ------------------------------------------------------------------

# Port registers within 5% of the 1000 ps period of the mean arrival
set port_register_gap  50.0

# Macro feeds and register tree tuned again on global routes
set tree_route_balance 1
set feed_route_trim    1

# Each macro gate drives the macro's clock pin at the top of the band, 43 um
# above the row that holds the gate
set macro_gate_master  ICGx4_ASAP7_75t_L

# Sign-off's extraction reads slews up to 3% over the flow's on long
# signal nets such as scan_en
set repair_margin      10

# scan_en reaches the test pins of the macro gates at both ends of the
# band, and is held at 0 in the functional constraints
set repair_test_ports  scan_en

# ------------------------------------------------------------------
# place.tcl  placement and routing layer settings
# ------------------------------------------------------------------

set place_density      0.60
set min_routing_layer  M2
set max_routing_layer  M7
set clock_layers       M4-M7

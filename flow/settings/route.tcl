# ------------------------------------------------------------------
# route.tcl  global and detailed routing settings
# ------------------------------------------------------------------

set route_setup_margin  5.0
set route_hold_margin   3.0
set detail_iterations   64
set filler_cells        {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

set eco_setup_margin    5.0
set eco_hold_margin     2.0

# Buffer between a released register and the ECO patch cells that read it
set isolate_buffer      BUFx2_ASAP7_75t_L

# ------------------------------------------------------------------
# cts.tcl  clock tree, macro clock and repair settings
# ------------------------------------------------------------------

set clock_wire_layer   M5

set trunk_ndr          clock_trunk
set trunk_ndr_width    *1
set trunk_ndr_spacing  *2
set tree_ndr           none

set feed_buffer        BUFx8_ASAP7_75t_L
set delay_buffer       BUFx12f_ASAP7_75t_L
set feed_group_span    25.0
set feed_early_window  20.0
set trim_buffers       {BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set feed_late_guard    4.0
set feed_stage_reach   80.0
set feed_max_stages    12

set setup_margin       10.0
set hold_margin        5.0
set hold_cell_match    hold*

set skew_limit         80.0
set port_register_gap  58.8

# Feeds and register tree tuned again on global routes, off for the
# 850 MHz releases, whose layouts were built without it
set tree_route_balance 0
set balance_moves      60
set balance_depth      3
set feed_route_trim    0
set feed_route_window  8.0
set feed_route_guard   6.0
set route_trim_buffers {BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}

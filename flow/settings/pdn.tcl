# ------------------------------------------------------------------
# pdn.tcl  power grid and tap settings
# ------------------------------------------------------------------

set tap_cell            TAPCELL_ASAP7_75t_L
set tap_distance        25

set rail_width          0.018
set rail_pitch          0.54

set m5_width            0.12
set m5_pitch            5.4
set m5_offset           0.3

set m6_width            0.544
set m6_pitch            7.2
set m6_offset           1.8

set m7_width            0.544
set m7_pitch            8.0
set feed_pitch          40.0
set vdd_feed            20.0
set vss_feed            40.0

set macro_m5_width      0.12
set macro_m5_pitch      6.0
set macro_m5_offset     2.0
set macro_halo          1.0

set m6_m7_cut_pitch     {0.34 0.08}

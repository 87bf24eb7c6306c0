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

# M6 runs through the feed rows, with more straps beside the VSS rows, because
# the VSS feeds lie 21 to 38 um from the outer slot columns and their current
# crosses to them on M6
set m6_width            0.544
set m6_vss_pitch        8.0
set m6_vdd_pitch        40.0
set vss_row_straps      {-2.4 -1.2 1.2 2.4}
set vdd_row_straps      {1.2}

set m7_width            0.544
set m7_pitch            8.0

# The chip's feed pattern, the one input that every layout takes its feed
# points from (Integration Notes, section 6): VDD and VSS points on M7 on
# a 40 um pitch, every VSS point at (+20, +20) um from a VDD point. A
# layout chooses where its VDD points fall in its die (vdd_feed and
# vdd_feed_y, from the die origin), and its VSS points follow from the
# pattern; no settings file places VSS points of its own.
set feed_pitch          40.0
set vss_feed_offset     {20.0 20.0}
set vdd_feed            20.0
set vdd_feed_y          20.0

# The kit's DRC deck holds M5 to 480 nm, though the LEF allows up to 0.984
set macro_m5_width      0.408
set macro_m5_pitch      1.5
set macro_m5_offset     2.0
set macro_halo          1.0

set m6_m7_cut_pitch     {0.34 0.08}

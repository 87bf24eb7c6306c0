# ------------------------------------------------------------------
# floorplan.tcl  outline, macro band and pin settings of the compact
#                derivative (read by flow/floorplan_band.py, and after
#                the common settings by every stage)
# ------------------------------------------------------------------

# No height floor: the 42 um macros fit a core of about 80 um. The start
# of 48% is a target that the floorplan check holds as a lower bound.
set utilization       0.48
set min_utilization   0.48
set aspect_ratio      3.5
set min_core_rows     0
set row_height        0.27
set site_width        0.054
set core_margin       2.16
set site              asap7sc7p5t

# Twelve 256x64 macros: four slot memories and two tag halves a bank
set band_macro        fakeram_256x64
set slot_macro        fakeram_256x64
set tag_macro         fakeram_256x64
set macro_count       12

# Width budget of the band (specification, the compact derivative):
# core-edge keep-out, pin channel between the two columns of a pair, and
# the gap between the backs of two pairs
set edge_gap          2.0
set pin_channel       8.0
set column_gap        2.0

set halo_x            4.0
set halo_y            1.0

set pin_layer         M5
set pin_track_pitch   0.048
set pin_track_offset  0.012
set north_prefixes    {fetch_}
set south_prefixes    {redirect_ update_ retire_ rst_n scan_ clk}
set clock_port        clk
set north_pin_span    120.0
set south_pin_span    282.0

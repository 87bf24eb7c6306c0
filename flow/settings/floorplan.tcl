# ------------------------------------------------------------------
# floorplan.tcl  outline, macro and pin settings
# ------------------------------------------------------------------

set utilization       0.48
set aspect_ratio      3.5
set min_core_rows     312
set row_height        0.27
set site_width        0.054
set core_margin       2.16
set site              asap7sc7p5t

set slot_macro        fakeram_256x64
set tag_macro         fakeram_256x128
set bank_words        {bank}
set way_words         {way slot}

set halo_x            4.0
set halo_y            1.0
set bank_channel      18.0
set column_gap        2.0
set stack_gap         0.24

set pin_layer         M5
set pin_track_pitch   0.048
set pin_track_offset  0.012
set north_prefixes    {fetch_}
set south_prefixes    {redirect_ update_ retire_ rst_n scan_ clk}
set clock_port        clk

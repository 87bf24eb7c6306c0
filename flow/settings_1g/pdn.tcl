# ------------------------------------------------------------------
# pdn.tcl  power grid settings of the 1 GHz grade
# ------------------------------------------------------------------

# The deck holds M6 and M7 to 640 nm and to an odd multiple of 32 nm
set m6_width            0.608
set m7_width            0.608

# The VSS current of the outer slot columns crosses 21 to 38 um of M6 from
# the feed points at x = 40 um, so each VSS feed row gets a fifth strap
# below it. The VDD feed rows get a second strap, below, since the inner
# slot columns draw on two VDD straps alone.
set vss_row_straps      {-3.6 -2.4 -1.2 1.2 2.4}
set vdd_row_straps      {-1.2 1.2}

# About 5 mV lies between the bank channel and the outer slot macros, so
# the macro grid takes M5 straps at 1 um
set macro_m5_pitch      1.0

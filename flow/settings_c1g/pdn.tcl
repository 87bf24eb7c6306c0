# ------------------------------------------------------------------
# pdn.tcl  power grid settings of the compact derivative at 1 GHz
# ------------------------------------------------------------------

# The deck holds M6 and M7 to 640 nm and to an odd multiple of 32 nm
set m6_width            0.608
set m7_width            0.608

# Feed points on the chip's 40 um pitch. Along the long axis VDD lies at
# 10 um and VSS at 6 um from the die origin, so that both nets have a
# point within 6 um of each end of the band (x = 6 to 290 um of a die
# about 294 um long). Across it VDD lies at 30 and VSS at 34 um, so that
# each net has one feed row through the strip below the band and one
# through the band.
set vdd_feed            10.0
set vss_feed            6.0
set vdd_feed_y          30.0
set vss_feed_y          34.0

# Straps beside the feed rows of each net, within 25% of the M6 tracks of
# a core of about 80 um
set vss_row_straps      {-2.4 -1.2 1.2 2.4}
set vdd_row_straps      {-1.2 1.2}

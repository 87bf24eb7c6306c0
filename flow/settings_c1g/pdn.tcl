# ------------------------------------------------------------------
# pdn.tcl  power grid settings of the compact derivative at 1 GHz
# ------------------------------------------------------------------

# The deck holds M6 and M7 to 640 nm and to an odd multiple of 32 nm
set m6_width            0.608
set m7_width            0.608

# VDD points of the chip's pattern at x = 10 + 40i and y = 30 + 40j um from
# the die origin, so VSS points at x = 30 + 40i and y = 10 + 40j. Along
# the band (x = 6 to 290 um) VDD has a point within 4 um of each end and
# VSS one within 24 um. Across it each net has one feed row through the
# strip below the band (VSS at 10, VDD at 30 um) and one through the band
# (VSS at 50, VDD at 70 um), 20 um from the other net's rows.
set vdd_feed            10.0
set vdd_feed_y          30.0

# Straps beside the feed rows of each net, within 25% of the M6 tracks of
# a core of about 80 um
set vss_row_straps      {-2.4 -1.2 1.2 2.4}
set vdd_row_straps      {-1.2 1.2}

# ------------------------------------------------------------------
# pdn.tcl  feed points and row straps of release 3.0's masks
# ------------------------------------------------------------------

# Release 3.0 was laid out with its VSS points at x = 6 + 40i and
# y = 34 + 40j um, (-4, +4) um from its VDD points, which the chip's feed
# pattern does not have. Release 3.1 replaces it; release 3.0 keeps its
# masks, so its grid is rebuilt from these points. The feed-pattern check
# refuses them (make feed-pattern-damaged).
set vss_feed_off_pattern {6.0 34.0}

# With VSS rows 4 um above the VDD rows, the VDD strap asked for 1.2 um
# above each VDD row would overlap the VSS strap 2.4 um below the VSS row,
# and the grid generator leaves it out. Release 3.0's masks have these two
# VDD straps missing, and the grid stage fails on any other.
set row_straps_left_out {VDD 31.2 VDD 71.2}

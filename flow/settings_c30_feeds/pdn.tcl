# ------------------------------------------------------------------
# pdn.tcl  feed points of release 3.0's masks, off the chip's pattern
# ------------------------------------------------------------------

# Release 3.0 was laid out with its VSS points at x = 6 + 40i and
# y = 34 + 40j um, (-4, +4) um from its VDD points, which the chip's feed
# pattern does not have. Release 3.1 replaces it; release 3.0 keeps its
# masks, so its grid is rebuilt from these points. The feed-pattern check
# refuses them (make feed-pattern-damaged).
set vss_feed_off_pattern {6.0 34.0}

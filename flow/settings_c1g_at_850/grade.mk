# ------------------------------------------------------------------
# grade.mk  the derivative's layout timed at the 850 MHz clock
# ------------------------------------------------------------------

# The derivative's 850 MHz grade builds no layout: it is the 1 GHz
# layout, so the own checks and the hand-off read it with that grade's
# cells and settings. Only the core clock differs.
include flow/settings_c1g/grade.mk

CLOCK_PERIOD_PS  = 1176

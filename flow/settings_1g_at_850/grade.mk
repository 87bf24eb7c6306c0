# ------------------------------------------------------------------
# grade.mk  the 1 GHz grade's layout timed at the 850 MHz clock
# ------------------------------------------------------------------

# Release 1.3 builds no layout: it is release 2.0's, so the own checks and
# the hand-off read it with the 1 GHz grade's cells and settings. Only the
# core clock is that of the 850 MHz grade.
include flow/settings_1g/grade.mk

CLOCK_PERIOD_PS  = 1176

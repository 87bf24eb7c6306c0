# ------------------------------------------------------------------
# grade.mk  release 3.1's layout timed at the 850 MHz clock
# ------------------------------------------------------------------

# As release 3.0's 850 MHz grade, this builds no layout: the own checks
# and the hand-off read the 1 GHz layout with its settings and this clock
include flow/settings_c31g/grade.mk

CLOCK_PERIOD_PS  = 1176

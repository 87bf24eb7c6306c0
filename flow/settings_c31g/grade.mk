# ------------------------------------------------------------------
# grade.mk  flow settings of release 3.1 at 1 GHz
# ------------------------------------------------------------------

# Release 3.1 is the compact derivative with new macro enables, so it
# takes the derivative's settings and then the few of its own
include flow/settings_c1g/grade.mk

GRADE_SETTINGS     = flow/settings_c1g flow/settings_c31g
FLOORPLAN_SETTINGS = flow/settings_c1g/floorplan.tcl flow/settings_c31g/floorplan.tcl

# Feed points on the chip's pattern, as sign-off is given them
POWER_SOURCES      = signoff/btbc31.power.toml

# The build folder of release 3.1 always takes its own sources
ifeq ($(patsubst %/,%,$(BUILD_DIR)),build/btbc31_1g)
RTL_DIR            = build/btbc31_1g/src/rtl
endif

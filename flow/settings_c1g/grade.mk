# ------------------------------------------------------------------
# grade.mk  flow settings of the compact derivative at 1 GHz
# ------------------------------------------------------------------

CLOCK_PERIOD_PS    = 1000

# Release 3.0 keeps its masks, whose VSS feed points lie off the chip's
# pattern (flow/settings_c30_feeds)
GRADE_SETTINGS     = flow/settings_c1g flow/settings_c30_feeds

# As the 1 GHz grade: synthesis maps to LVT alone, and SLVT is taken only
# by setup repair, on the paths that miss the period
LAYOUT_VT          = LVT SLVT
SETUP_CELLS        = *_ASAP7_75t_SL

TREE_SKEW_CHECK    = 1
PRE_ROUTE_SPARES   = 1

# One band of twelve 256x64 macros, with its own outline and floorplan
# check settings
FLOORPLAN_SCRIPT   = flow/floorplan_band.py
FLOORPLAN_SETTINGS = flow/settings_c1g/floorplan.tcl

# Clock pins that the skew checks count among the macros
MACRO_SINKS        = 12

# Feed points of the grid, as sign-off is given them
POWER_SOURCES      = signoff/btbc.power.toml

# The derivative's build folder always takes the derivative's sources
ifeq ($(patsubst %/,%,$(BUILD_DIR)),build/btbc_1g)
RTL_DIR            = build/btbc_1g/src/rtl
endif

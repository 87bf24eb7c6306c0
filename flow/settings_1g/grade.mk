# ------------------------------------------------------------------
# grade.mk  flow settings of the 1 GHz grade
# ------------------------------------------------------------------

CLOCK_PERIOD_PS  = 1000
GRADE_SETTINGS   = flow/settings_1g

# Synthesis maps to LVT alone. SLVT is read by the layout and taken only by
# setup repair, on the paths that miss the period.
LAYOUT_VT        = LVT SLVT
SETUP_CELLS      = *_ASAP7_75t_SL

TREE_SKEW_CHECK  = 1
PRE_ROUTE_SPARES = 1

# ------------------------------------------------------------------
# pdn.tcl  power grid settings of the 1 GHz grade
# ------------------------------------------------------------------

# The deck holds M6 and M7 to 640 nm and to an odd multiple of 32 nm
set m6_width            0.608
set m7_width            0.608

# VSS feeds reach the outer slot columns through M7 first, so each VSS
# feed column gets a strap on either side
set vss_column_straps   {-1.2 1.2}

# ------------------------------------------------------------------
# floorplan.tcl  outline of release 3.1
# ------------------------------------------------------------------

# Release 3.1 stands where release 3.0 stood, so it keeps that die and
# the start is taken on its own synthesized area
set die_size          {297.648 85.050}

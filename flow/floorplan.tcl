# ------------------------------------------------------------------
# floorplan.tcl  outline, macros and pins from the generated plan
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_verilog $::env(NETLIST)
link_design $::env(TOP)

# ------------------------------------------------------------------
# Outline, macros, keep-outs and pins
# ------------------------------------------------------------------

set tracks_file $::env(TRACKS_TCL)
source $::env(FLOORPLAN_PLAN)

# Rows under each macro and its keep-out go, so no cell lands in a pin channel
cut_rows

# ------------------------------------------------------------------
# Reports and database
# ------------------------------------------------------------------

report_design_area > $reports/1_floorplan_area.rpt
write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def

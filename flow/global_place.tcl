# ------------------------------------------------------------------
# global_place.tcl  port buffers and timing-driven global placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings place.tcl]

open_stage $build/3_scan.odb
read_sdc $::env(FUNC_SDC)

# ------------------------------------------------------------------
# Port buffers and placement
# ------------------------------------------------------------------

buffer_ports
global_connect

global_placement -timing_driven -density $place_density

# ------------------------------------------------------------------
# Reports and database
# ------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max > $reports/4_global_timing.rpt
report_tns >> $reports/4_global_timing.rpt

write_db $build/4_global.odb
write_def $build/4_global.def

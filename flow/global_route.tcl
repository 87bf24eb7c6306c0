# ------------------------------------------------------------------
# global_route.tcl  global routes, repair on them and congestion
# ------------------------------------------------------------------

set both_corners 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings place.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
source [file join [file dirname [info script]] settings route.tcl]
source [file join [file dirname [info script]] report.tcl]

open_stage $::env(GROUTE_START)
read_tree_constraints {estimate_parasitics -placement}

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

global_route -congestion_report_file $reports/7_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary $reports/7_groute_first_timing.rpt

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_setup -setup_margin $route_setup_margin
set before_hold [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_groute_congestion.rpt
check_placement -verbose
global_connect

# ------------------------------------------------------------------
# Reports and database
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_timing_summary $reports/7_groute_timing.rpt
set report [open $reports/7_groute_clock_tree.rpt w]
report_clock_tree $report $skew_limit $port_register_gap
close $report
report_design_area > $reports/7_groute_area.rpt
report_macro_hold $reports/7_groute_macro_hold.rpt $before_hold

write_db $build/7_groute.odb
write_def $build/7_groute.def

# ------------------------------------------------------------------
# detail_route.tcl  detailed routes, antennas, fill and routed views
# ------------------------------------------------------------------

set both_corners 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings place.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
source [file join [file dirname [info script]] settings route.tcl]
source [file join [file dirname [info script]] report.tcl]

open_stage $build/7_groute.odb
read_tree_constraints {estimate_parasitics -global_routing}

# ------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------

# Every row is filled ahead of routing, so the router sees the fill
filler_placement $filler_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

detailed_route -output_drc $reports/8_route_drc.rpt -droute_end_iter $detail_iterations -verbose 1

# The kit has no antenna rules, so this is expected to find nothing
set antennas [check_antennas -report_file $reports/8_route_antenna.rpt]

# ------------------------------------------------------------------
# Routed views
# ------------------------------------------------------------------

# The database and DEF are written ahead of any extraction, which drops the
# router's patches.
write_db $build/8_route.odb
write_def $build/8_route.def
write_routed_netlists $build/8_route

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------

report_extracted $build/8_route.spef $reports/8_route
set report [open $reports/8_route_summary.rpt w]
puts $report "antenna violations  $antennas"
close $report

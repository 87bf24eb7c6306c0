# ------------------------------------------------------------------
# eco.tcl  repair on extracted wires of the routed database
# ------------------------------------------------------------------

set both_corners 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings place.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
source [file join [file dirname [info script]] settings route.tcl]
source [file join [file dirname [info script]] report.tcl]

open_stage $build/8_route.odb

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/9_eco_routed.spef
read_tree_constraints [list read_spef $build/9_eco_routed.spef]
report_timing_summary $reports/9_eco_routed_timing.rpt

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

remove_fillers
lassign [layout_snapshot $block] cells_before nets_before
global_route -start_incremental
repair_electrical
repair_setup -setup_margin $eco_setup_margin
set before_hold [dict create]
foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose
lassign [layout_snapshot $block] cells_after nets_after

set moved [changed_cells $cells_before $cells_after]
set touched [touched_nets $cells_before $nets_before $cells_after $nets_after]
set unrouted 0
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}

# Fill goes back ahead of routing, so the router sees it
filler_placement $filler_cells
global_connect
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt

# ------------------------------------------------------------------
# Detailed route of the touched nets
# ------------------------------------------------------------------

if {[llength $touched]} {
    detailed_route -output_drc $reports/9_eco_drc.rpt -droute_end_iter $detail_iterations -verbose 1
}
set antennas [check_antennas -report_file $reports/9_eco_antenna.rpt]
check_placement -verbose

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

# The database and DEF are written ahead of the extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
write_routed_netlists $build/final

report_extracted $build/final.spef $reports/9_eco
report_macro_hold $reports/9_eco_macro_hold.rpt $before_hold
set report [open $reports/9_eco_summary.rpt w]
puts $report "cells changed       [dict size $moved]"
puts $report "nets touched        [llength $touched]"
puts $report "nets routed again   $unrouted"
puts $report "antenna violations  $antennas"
close $report

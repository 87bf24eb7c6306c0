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

# ------------------------------------------------------------------
# Clock tree against extracted wires
# ------------------------------------------------------------------

# Placement and global-route estimates price long clock wires heavier than
# extraction finds them, so branches and feed chains with long wires come
# out early once routed. A grade may size the tree once more here on the
# extracted wires (tree_extracted_retune). Sizing keeps every wire, so the
# timing stays exact until the touched nets are routed again below.
if {[info exists tree_extracted_retune] && $tree_extracted_retune} {
    set retune_log {}

    # Register tree: of the size steps of one or two rungs on a cell of the
    # paths of the latest and the earliest register, the one that shrinks
    # the spread and its tails most is kept, while any does. Cells on the
    # trunk stay as they are.
    set offsets [register_offsets]
    set objective [register_tails $offsets 30]
    lappend retune_log [format "start  register spread %.1f ps" [register_spread $offsets]]
    set moves 0
    while {$moves < $extracted_balance_moves} {
        set best {}
        foreach side {late early} {
            lassign [extreme_register $offsets $side] pin offset
            foreach cell [lrange [clock_path_cells $block $pin] 0 $extracted_balance_depth-1] {
                if {[on_trunk $cell]} {
                    continue
                }
                set old [[$cell getMaster] getName]
                set ladder [expr {[lsearch $gate_ladder $old] >= 0 ? $gate_ladder : $buffer_ladder}]
                set rung [lsearch $ladder $old]
                foreach step {-2 -1 1 2} {
                    if {$rung + $step < 0 || $rung + $step >= [llength $ladder]} {
                        continue
                    }
                    set new [lindex $ladder [expr {$rung + $step}]]
                    $cell swapMaster [[ord::get_db] findMaster $new]
                    set trial [register_offsets]
                    set score [register_tails $trial 30]
                    if {$score < $objective - 0.05 && (![llength $best] || $score < [lindex $best 0])} {
                        set best [list $score $cell $old $new $pin $offset $trial]
                    }
                }
                $cell swapMaster [[ord::get_db] findMaster $old]
            }
        }
        if {![llength $best]} {
            break
        }
        lassign $best objective cell old new pin offset offsets
        $cell swapMaster [[ord::get_db] findMaster $new]
        lappend retune_log [format "%-36s %-20s to %-20s for %s %+.1f ps, spread %.1f ps" [$cell getName] $old $new \
            $pin $offset [register_spread $offsets]]
        incr moves
    }
    lappend retune_log [format "end  %d cells resized, register spread %.1f ps" $moves [register_spread $offsets]]

    # Macro feeds: one stage of a chain at a time takes the size that brings
    # the group's latest macro latest while it stays feed_extracted_guard
    # before the mean at both corners. A stage driving a wire longer than
    # feed_local_reach takes feed_long_smallest or larger, because a weak
    # cell there moves by several ps once its wire is routed again.
    set clock_port [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
    set clock_net [[$block findBTerm $clock_port] getNet]
    set mean [register_mean]
    set long_ladder [lrange $buffer_ladder [lsearch $buffer_ladder $feed_long_smallest] end]
    set index 0
    while {[$block findNet macro_clock_$index] ne "NULL"} {
        set stages [feed_stages $clock_net $index]
        set first [lmap stage $stages {[$stage getMaster] getName}]
        set current [feed_score $index $mean $feed_extracted_guard]
        set start $current
        for {set step 0} {$step < 2 * [llength $stages]} {incr step} {
            set best {}
            set best_score [lindex $current 0]
            foreach stage $stages {
                if {[on_trunk $stage]} {
                    continue
                }
                set old [$stage getMaster]
                set reach 0
                lassign [$stage getLocation] x y
                foreach pin [[[$stage findITerm Y] getNet] getITerms] {
                    lassign [[$pin getInst] getLocation] load_x load_y
                    set reach [expr {max($reach, [ord::dbu_to_microns [expr {abs($load_x - $x) + abs($load_y - $y)}]])}]
                }
                foreach master [expr {$reach > $feed_local_reach ? $long_ladder : $buffer_ladder}] {
                    $stage swapMaster [[ord::get_db] findMaster $master]
                    set trial [feed_score $index $mean $feed_extracted_guard]
                    if {[lindex $trial 0] > $best_score + 0.05} {
                        set best [list $trial $stage $master]
                        set best_score [lindex $trial 0]
                    }
                }
                $stage swapMaster $old
            }
            if {![llength $best]} {
                break
            }
            lassign $best current stage master
            $stage swapMaster [[ord::get_db] findMaster $master]
        }
        set changed {}
        foreach stage $stages master $first {
            if {[[$stage getMaster] getName] ne $master} {
                lappend changed "[$stage getName] $master to [[$stage getMaster] getName]"
            }
        }
        lappend retune_log [format "macro_clock_%d  latest slow %6.1f to %6.1f ps  fast %6.1f to %6.1f ps  %s" $index \
            [lindex $start 1] [lindex $current 1] [lindex $start 2] [lindex $current 2] [join $changed {, }]]
        incr index
    }

    set report [open $reports/9_eco_tree_retune.rpt w]
    puts $report [join $retune_log "\n"]
    close $report
}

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

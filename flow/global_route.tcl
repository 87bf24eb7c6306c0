# ------------------------------------------------------------------
# global_route.tcl  global routes, repair on them and congestion
# ------------------------------------------------------------------

set both_corners 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings floorplan.tcl]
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

# Legal places and global routes again after cells changed
proc reroute {script} {
    global_route -start_incremental
    uplevel 1 $script
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# ------------------------------------------------------------------
# Register tree against global routes
# ------------------------------------------------------------------

# The branches of the register tree route faster or slower than the
# placement estimate, one by one. The latest and the earliest register
# each take one size step on a buffer of their clock path, nearest the
# register first, kept only if that register moves toward the mean and the
# register spread grows by no more than 0.05 ps.
set size_ladder $buffer_ladder

# Tree buffers on the clock path of a register pin, the register's first
proc path_buffers {block pin_name} {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 $slash-1]]
    set net [[$inst findITerm [string range $pin_name $slash+1 end]] getNet]
    set found {}
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        if {[string match BUF* [[$driver getMaster] getName]] && ![string match clock_root* [$driver getName]]} {
            lappend found $driver
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $found
}

set balance_log {}
if {$tree_route_balance} {
    set block [ord::get_db_block]
    set offsets [register_offsets]
    lappend balance_log [format "start  register spread %.1f ps" [register_spread $offsets]]
    set moves 0
    while {$moves < $balance_moves} {
        set moved 0
        foreach {side step} {late 1 early -1} {
            lassign [extreme_register $offsets $side] pin offset
            foreach buffer [lrange [path_buffers $block $pin] 0 $balance_depth-1] {
                set old [[$buffer getMaster] getName]
                set rung [lsearch $size_ladder $old]
                if {$rung < 0 || $rung + $step < 0 || $rung + $step >= [llength $size_ladder]} {
                    continue
                }
                set new [lindex $size_ladder [expr {$rung + $step}]]
                $buffer swapMaster [[ord::get_db] findMaster $new]
                estimate_parasitics -global_routing
                set trial [register_offsets]
                if {[register_spread $trial] <= [register_spread $offsets] + 0.05
                    && abs([dict get $trial $pin]) < abs($offset) - 0.3} {
                    lappend balance_log [format "%-28s %-20s to %-20s for %s %+.1f ps, spread %.1f ps" [$buffer getName] \
                        $old $new $pin $offset [register_spread $trial]]
                    set offsets $trial
                    set moved 1
                    incr moves
                    break
                }
                $buffer swapMaster [[ord::get_db] findMaster $old]
            }
        }
        if {!$moved} {
            break
        }
    }
    reroute {}
    lappend balance_log [format "end  %d buffers resized, register spread %.1f ps" $moves [register_spread [register_offsets]]]
    set report [open $reports/7_groute_balance.rpt w]
    puts $report [join $balance_log "\n"]
    close $report
}

# ------------------------------------------------------------------
# Macro feeds against global routes
# ------------------------------------------------------------------

# The feed chains route faster than the placement estimate that the clock
# tree stage tuned them with, while the register tree routes slower, so
# each group is tuned again here: a head stage while it arrives more than
# feed_route_window before the mean at the slow corner, then a smaller
# head, each kept only while the group stays feed_late_guard before the
# mean at both corners.

# A group is too late, or its head too weak once its output slew breaks
# the limit, since repair would then size the head again
proc feed_late {offsets head} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set weak 0
    foreach pin [[[$head findITerm Y] getNet] getITerms] {
        if {[string first "[[$pin getInst] getName]/" $text] >= 0} {
            set weak 1
        }
    }
    expr {$weak || [dict get $offsets slow] > -$::feed_route_guard || [dict get $offsets fast] > -$::feed_route_guard}
}

set feed_log {}
set first_head [dict create]
if {$feed_route_trim} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm $clock_port] getNet]
    set index 0
    while {[$block findNet macro_clock_$index] ne "NULL"} {
        set mean [register_mean]
        set before [feed_offsets $index $mean]
        dict set first_head $index [[[feed_head $clock_net $index] getMaster] getName]
        set added 0
        while {[dict get [feed_offsets $index $mean] slow] < -$feed_route_window} {
            set head [feed_head $clock_net $index]
            set net_name "macro_clock_${index}_route_head_$added"
            reroute {
                set net [odb::dbNet_create $block $net_name]
                [$head findITerm A] disconnect
                [$head findITerm A] connect $net
                $net setSigType CLOCK
                set stage [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] "macro_feed_${index}_route_$added"]
                $stage setLocation {*}[$head getLocation]
                $stage setPlacementStatus PLACED
                [$stage findITerm A] connect $clock_net
                [$stage findITerm Y] connect $net
            }
            if {[feed_late [feed_offsets $index $mean] $stage]} {
                reroute {
                    odb::dbInst_destroy $stage
                    [$head findITerm A] disconnect
                    [$head findITerm A] connect $clock_net
                    odb::dbNet_destroy $net
                }
                break
            }
            incr added
        }
        set head [feed_head $clock_net $index]
        foreach master $route_trim_buffers {
            set previous [$head getMaster]
            if {[lsearch $size_ladder $master] >= [lsearch $size_ladder [$previous getName]]} {
                continue
            }
            reroute {
                $head swapMaster [[ord::get_db] findMaster $master]
            }
            if {[feed_late [feed_offsets $index $mean] $head]} {
                reroute {
                    $head swapMaster $previous
                }
                break
            }
        }
        set after [feed_offsets $index $mean]
        lappend feed_log [format "macro_clock_%d  %d stages added  head %s  slow %6.1f to %6.1f ps  fast %6.1f to %6.1f ps" \
            $index $added [[[feed_head $clock_net $index] getMaster] getName] [dict get $before slow] [dict get $after slow] \
            [dict get $before fast] [dict get $after fast]]
        incr index
    }
    # Heads of groups that later changes made late step up again, at most
    # back to the size they came with
    set index 0
    while {[$block findNet macro_clock_$index] ne "NULL"} {
        set mean [register_mean]
        set head [feed_head $clock_net $index]
        while {[feed_late [feed_offsets $index $mean] $head]} {
            set rung [lsearch $size_ladder [[$head getMaster] getName]]
            if {$rung < 0 || $rung >= [lsearch $size_ladder [dict get $first_head $index]]} {
                break
            }
            reroute {
                $head swapMaster [[ord::get_db] findMaster [lindex $size_ladder [expr {$rung + 1}]]]
            }
            lappend feed_log [format "macro_clock_%d  head back to %s" $index [[$head getMaster] getName]]
        }
        incr index
    }
    set report [open $reports/7_groute_feeds.rpt w]
    puts $report [join $feed_log "\n"]
    close $report
}

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------

global_route -start_incremental
repair_electrical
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

# ------------------------------------------------------------------
# cts.tcl  clock trunk, tree, macro clocks and timing repair
# ------------------------------------------------------------------

set both_corners 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings floorplan.tcl]
source [file join [file dirname [info script]] settings place.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
source [file join [file dirname [info script]] report.tcl]

open_stage $build/5_place.odb
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_port] getNet]

proc add_buffer {master name x y input output} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# ------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------

# The tree builder would put the ten macros on a tree of their own that
# arrives early. They are hung on the register tree once it is built. A
# macro behind a clock gate of its own is fed at the gate's clock pin.
set macro_pins {}
foreach pin [$clock_net getITerms] {
    if {[[[$pin getInst] getMaster] isBlock] || [macro_gate [$pin getInst]]} {
        lappend macro_pins $pin
    }
}
foreach pin $macro_pins {
    $pin disconnect
}

# A macro gate stands beside its macro at the end of its feed chain: under
# the macro's clock pin, in the row below the macro's keep-out, from where
# detailed placement takes it to the nearest free site
foreach pin $macro_pins {
    set gate [$pin getInst]
    if {[[$gate getMaster] isBlock]} {
        continue
    }
    foreach output [$gate getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set load [lindex [lsearch -all -inline -not [[$output getNet] getITerms] $output] 0]
            set macro_box [[$load getInst] getBBox]
            set x [expr {[lindex [$load getAvgXY] 1] - [[$gate getMaster] getWidth] / 2}]
            set y [expr {[$macro_box yMin] - [ord::microns_to_dbu $halo_y] - [[$gate getMaster] getHeight]}]
            $gate setLocation [expr {round($x)}] [expr {round($y)}]
            $gate setPlacementStatus PLACED
            if {[info exists macro_gate_master]} {
                $gate swapMaster [[ord::get_db] findMaster $macro_gate_master]
            }
        }
    }
}

# ------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------

# The tree is built from the clock pin as one tree, so that the branches
# behind the clock gates are balanced against each other and against the
# registers on the free clock. Trees built separately below the taps of an
# own trunk (clock_tree_synthesis -clk_nets) were not balanced against each
# other and left 192 ps of skew.
clock_tree_synthesis -apply_ndr $tree_ndr
set_propagated_clock [all_clocks]

set register_root [lindex [$clock_net getITerms] 0]
if {[llength [$clock_net getITerms]] != 1} {
    error "the clock pin drives [llength [$clock_net getITerms]] pins after the tree, not its root alone"
}

# ------------------------------------------------------------------
# Macro clocks on the register tree
# ------------------------------------------------------------------

# The macros stand at both ends of the long axis, up to 200 um from the
# clock pin, while the registers fill the centre. Macro pins within
# feed_group_span of each other along the long axis share a feed buffer
# beside them, which hangs on the clock pin through a chain of stages, one
# per feed_stage_reach of the way. While a group arrives after the mean
# register arrival less feed_late_guard at either corner, the register tree
# is delayed at its root by one stage. Then each group gains delay stages at
# its head while it arrives more than feed_early_window before the mean at
# the slow corner, and its head stage steps down through trim_buffers for
# finer delay. The guard leaves room for legalising and routing.
proc place_at {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

proc add_stage {master name x y input output} {
    set inst [add_buffer $master $name $x $y $input $output]
    $output setSigType CLOCK
    return $inst
}

# Stages from the head at the source to the last before the feed buffer
proc spread_stages {stages from_x from_y to_x to_y} {
    set count [llength $stages]
    for {set stage 0} {$stage < $count} {incr stage} {
        set share [expr {double($stage) / $count}]
        place_at [lindex $stages $stage] [expr {$from_x + ($to_x - $from_x) * $share}] \
            [expr {$from_y + ($to_y - $from_y) * $share}]
    }
}

# Mean arrival at the input pins of a net, by corner
proc net_arrival {net_name} {
    set arrivals [dict create]
    foreach corner {slow fast} {
        dict set arrivals $corner [mean_arrival [sink_arrivals [behind_macro_gates \
            [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]] $corner]]
    }
    return $arrivals
}

# A group is late once it arrives after the mean less its guard at either
# corner. A grade may give the fast corner a guard of its own
# (feed_fast_guard), because the placement estimate prices the feed chains
# later against the registers there than the routed layout does.
set feed_guards [dict create slow $feed_late_guard \
    fast [expr {[info exists feed_fast_guard] ? $feed_fast_guard : $feed_late_guard}]]

proc group_late {arrivals mean} {
    foreach corner {slow fast} {
        if {[dict get $arrivals $corner] > [dict get $mean $corner] - [dict get $::feed_guards $corner]} {
            return 1
        }
    }
    return 0
}

set groups {}
foreach pin [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $macro_pins] {
    set x [lindex [$pin getAvgXY] 1]
    if {[llength $groups] && $x - [lindex $groups end 0] <= [ord::microns_to_dbu $feed_group_span]} {
        lset groups end 1 [concat [lindex $groups end 1] [list $pin]]
    } else {
        lappend groups [list $x [list $pin]]
    }
}

lassign [lrange [[lindex [$clock_net getBTerms] 0] getFirstPinLocation] 1 2] source_x source_y
set feeds {}
set index 0
foreach group $groups {
    set pins [lindex $group 1]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set feed_x [expr {$sum_x / [llength $pins]}]
    set feed_y [expr {$sum_y / [llength $pins]}]

    set pin_net [odb::dbNet_create $block "macro_clock_$index"]
    foreach pin $pins {
        $pin connect $pin_net
    }
    set net [odb::dbNet_create $block "macro_clock_${index}_feed"]
    add_stage $feed_buffer "macro_feed_$index" $feed_x $feed_y $net $pin_net
    set distance [ord::dbu_to_microns [expr {abs($feed_x - $source_x) + abs($feed_y - $source_y)}]]
    set count [expr {max(1, int(ceil($distance / $feed_stage_reach)))}]
    set stages {}
    for {set stage $count} {$stage > 0} {incr stage -1} {
        if {$stage == 1} {
            set input $clock_net
        } else {
            set input [odb::dbNet_create $block "macro_clock_${index}_stage_$stage"]
        }
        set stages [linsert $stages 0 [add_stage $delay_buffer "macro_feed_${index}_stage_$stage" $feed_x $feed_y $input $net]]
        set net $input
    }
    spread_stages $stages $source_x $source_y $feed_x $feed_y
    dict set feeds $index [dict create pins [llength $pins] net [$pin_net getName] stages $stages \
        feed_x $feed_x feed_y $feed_y]
    incr index
}

# Register tree root delay while a group is late
set root_stages 0
while {1} {
    estimate_parasitics -placement
    set mean [register_mean]
    set late 0
    dict for {index feed} $feeds {
        if {[group_late [net_arrival [dict get $feed net]] $mean]} {
            set late 1
        }
    }
    if {!$late || $root_stages >= $feed_max_stages} {
        break
    }
    incr root_stages
    set net [odb::dbNet_create $block "clock_root_$root_stages"]
    set root_inst [$register_root getInst]
    $register_root disconnect
    $register_root connect $net
    set register_root [[add_stage $delay_buffer "clock_root_delay_$root_stages" \
        {*}[$root_inst getLocation] $clock_net $net] findITerm A]
}

# Group delay while a group is early
dict for {index feed} $feeds {
    set stages [dict get $feed stages]
    while {[llength $stages] < $feed_max_stages} {
        set arrivals [net_arrival [dict get $feed net]]
        if {[dict get $mean slow] - [dict get $arrivals slow] <= $feed_early_window} {
            break
        }
        set head [lindex $stages 0]
        set net [odb::dbNet_create $block "macro_clock_${index}_head_[llength $stages]"]
        [$head findITerm A] disconnect
        [$head findITerm A] connect $net
        set stages [linsert $stages 0 [add_stage $delay_buffer "macro_feed_${index}_head_[llength $stages]" \
            $source_x $source_y $clock_net $net]]
        spread_stages $stages $source_x $source_y [dict get $feed feed_x] [dict get $feed feed_y]
        estimate_parasitics -placement
        if {[group_late [net_arrival [dict get $feed net]] $mean]} {
            # One stage too many: it goes again
            set head [lindex $stages 0]
            set stages [lrange $stages 1 end]
            odb::dbInst_destroy $head
            [[lindex $stages 0] findITerm A] disconnect
            [[lindex $stages 0] findITerm A] connect $clock_net
            odb::dbNet_destroy $net
            spread_stages $stages $source_x $source_y [dict get $feed feed_x] [dict get $feed feed_y]
            estimate_parasitics -placement
            break
        }
    }

    # Finer delay: the head stage steps down in size while the macros stay
    # before the mean less the guard
    set head [lindex $stages 0]
    if {[info exists feed_trim_best] && $feed_trim_best} {
        # A grade may try every size instead and keep the one that brings
        # the group latest while it is not late, because on the head's long
        # wire the sizes do not order by delay (BUFx8 is slower than BUFx6f).
        # The head loads the clock pin, which drives the register tree too,
        # so the mean is taken again with each size.
        set best [$head getMaster]
        set mean [register_mean]
        set best_offset [expr {[dict get [net_arrival [dict get $feed net]] slow] - [dict get $mean slow]}]
        foreach master $trim_buffers {
            $head swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set arrivals [net_arrival [dict get $feed net]]
            set now [register_mean]
            if {![group_late $arrivals $now] && [dict get $arrivals slow] - [dict get $now slow] > $best_offset} {
                set best [$head getMaster]
                set best_offset [expr {[dict get $arrivals slow] - [dict get $now slow]}]
            }
        }
        $head swapMaster $best
        estimate_parasitics -placement
        set mean [register_mean]
    } else {
        foreach master $trim_buffers {
            set previous [$head getMaster]
            $head swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            if {[group_late [net_arrival [dict get $feed net]] $mean]} {
                $head swapMaster $previous
                estimate_parasitics -placement
                break
            }
        }
    }
    dict set feeds $index stages $stages
}

set feed_report {}
dict for {index feed} $feeds {
    set arrivals [net_arrival [dict get $feed net]]
    lappend feed_report [format "%-16s %d pins  %2d stages  slow %6.1f ps (mean %6.1f)  fast %6.1f ps (mean %6.1f)" \
        [dict get $feed net] [dict get $feed pins] [llength [dict get $feed stages]] [dict get $arrivals slow] \
        [dict get $mean slow] [dict get $arrivals fast] [dict get $mean fast]]
}
lappend feed_report "register tree root delayed by $root_stages stages"

# ------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------

# Every net of the tree that drives only buffers, from the clock pin down
# to the last level above the registers, gates and macros, is trunk and
# takes double spacing. The router draws a double-width rule at least width
# as tapers, so the rule asks for spacing alone.
proc buffer_loads {net} {
    set found {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set cell [lindex [get_lib_cells -quiet */[[[$pin getInst] getMaster] getName]] 0]
        if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} {
            return {}
        }
        lappend found [$pin getInst]
    }
    return $found
}

set trunk_nets {}
set level 0
set level_nets [list $clock_net]
while {[llength $level_nets]} {
    set next {}
    foreach net $level_nets {
        set loads [buffer_loads $net]
        if {[llength $loads]} {
            lappend trunk_nets [list $level $net]
            foreach inst $loads {
                lappend next [[$inst findITerm Y] getNet]
            }
        }
    }
    set level_nets $next
    incr level
}

create_ndr -name $trunk_ndr -width $trunk_ndr_width -spacing $trunk_ndr_spacing
foreach entry $trunk_nets {
    assign_ndr -ndr $trunk_ndr -net [[lindex $entry 1] getName]
}

detailed_placement

# ------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------

read_tree_constraints {estimate_parasitics -placement}

# Before routing, the feed chains are estimated from placement and come
# out slower than routed, so a macro may clock after the mean as far as
# the hold at its inputs allows without a hold buffer. The reports of the
# routed stages hold every macro before the mean. The stage stops on any
# failure of its report.
set report [open $reports/6_cts_clock_tree.rpt w]
puts $report "Clock tree before repair\n"
set failures [report_clock_tree $report $skew_limit $port_register_gap $hold_margin]
puts $report "\nTrunk nets\n"
foreach entry $trunk_nets {
    lassign $entry level net
    set box [$net getTermBBox]
    puts $report [format "level %d  %-24s %3d loads  x %6.1f to %6.1f um  y %5.1f to %5.1f um" $level [$net getName] \
        [llength [$net getITerms]] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
}
puts $report "\nMacro clock feeds\n"
puts $report [join $feed_report "\n"]
close $report
if {[llength $failures]} {
    error "clock tree before repair: [join $failures {; }]"
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

repair_electrical
repair_setup -setup_margin $setup_margin
set before_hold [dict create]
foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
set timing $reports/6_cts_timing.rpt
report_timing_summary $timing

set report [open $reports/6_cts_clock_tree.rpt a]
puts $report "\nClock tree after repair\n"
set failures [report_clock_tree $report $skew_limit $port_register_gap $hold_margin]
close $report
if {[llength $failures]} {
    error "clock tree after repair: [join $failures {; }]"
}

report_macro_hold $reports/6_cts_macro_hold.rpt $before_hold
report_design_area > $reports/6_cts_area.rpt

# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------

write_db $build/6_cts.odb
write_def $build/6_cts.def

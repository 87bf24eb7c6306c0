# ------------------------------------------------------------------
# eco_patch.tcl  functional patch added to the released layout
# ------------------------------------------------------------------

set both_corners 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings place.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
source [file join [file dirname [info script]] settings route.tcl]
source [file join [file dirname [info script]] settings scan.tcl]

set eco $::env(ECO_DIR)
open_stage $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)

# The patch names cells and nets as the netlist writes them; the database
# escapes the brackets of a name that has other characters too
proc find_object {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} {
        set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    if {$object eq "NULL"} {
        error "the patch names $kind $name, which the released database lacks"
    }
    return $object
}

proc patch_net {name} {
    if {[string match eco_* $name]} {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $::block $name]
        }
        return $net
    }
    if {[string match 1'b* $name]} {
        error "the patch ties a pin to $name, which needs a tie cell"
    }
    return [find_object Net $name]
}

proc place_at_pins {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner ne $inst && [$owner isPlaced]} {
                lappend xs [lindex [$owner getLocation] 0]
                lappend ys [lindex [$owner getLocation] 1]
            }
        }
    }
    if {[llength $xs]} {
        $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
            [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setPlacementStatus PLACED
    }
}

# ------------------------------------------------------------------
# Released state
# ------------------------------------------------------------------

remove_fillers
set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
lassign [layout_snapshot $block] cells_before nets_before
set list [open $eco/11_released_wires.txt w]
puts $list [wire_state $block]
close $list

global_route -start_incremental

# ------------------------------------------------------------------
# Patch cells and new registers
# ------------------------------------------------------------------

set added {}
foreach entry $patch_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [patch_net $net]
    }
    lappend added $inst
}

set new_flops {}
set scan_neighbours {}
set isolating {}
foreach entry $patch_flops {
    lassign $entry name master data output sibling_name
    set sibling [find_object Inst $sibling_name]
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    [$inst findITerm D] connect [patch_net $data]
    [$inst findITerm QN] connect [patch_net $output]
    foreach pin {CLK SE} {
        [$inst findITerm $pin] connect [[$sibling findITerm $pin] getNet]
    }
    lappend added $inst
    lappend new_flops $inst
}

foreach entry $patch_rewires {
    lassign $entry owner pin net
    set iterm [[find_object Inst $owner] findITerm $pin]
    $iterm disconnect
    $iterm connect [patch_net $net]
}

# A released register that the patch reads keeps the load it was timed
# with: the patch's pins on its output move behind a buffer of their own
set isolated 0
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [string match eco_* [$net getName]]} {
            continue
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![string match $scan_match [[$driver getMaster] getName]]} {
            continue
        }
        set buffer_name eco_isolate_[$net getName]
        set buffer [$block findInst $buffer_name]
        if {$buffer eq "NULL"} {
            set buffer [odb::dbInst_create $block [$db findMaster $isolate_buffer] $buffer_name]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect [odb::dbNet_create $block ${buffer_name}_y]
            $buffer setLocation {*}[$driver getLocation]
            $buffer setPlacementStatus PLACED
            lappend isolating $buffer
            incr isolated
        }
        $iterm disconnect
        $iterm connect [[$buffer findITerm Y] getNet]
    }
}
set added [concat $added $isolating]

# Old logic left without loads
set swept {}
foreach name $patch_sweep {
    set inst [find_object Inst $name]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend nets [$iterm getNet]
        }
        $iterm disconnect
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# A new register joins the nearest hop of a chain one flop short of the
# longest, so that chain lengths stay within one of each other
set chains [dict create]
set plan [open $::env(ECO_CHAINS_IN)]
foreach line [split [string trim [read $plan]] "\n"] {
    set words [split $line]
    dict set chains [lindex $words 0] [lrange $words 2 end]
}
close $plan
foreach inst $added {
    place_at_pins $inst
}
foreach inst $added {
    place_at_pins $inst
}
foreach flop $new_flops {
    set lengths [lmap {chain flops} $chains {llength $flops}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    lassign [$flop getLocation] x y
    set best ""
    dict for {chain flops} $chains {
        if {[llength $flops] != $shortest} {
            continue
        }
        for {set index 1} {$index < [llength $flops]} {incr index} {
            lassign [[$block findInst [lindex $flops [expr {$index - 1}]]] getLocation] x1 y1
            lassign [[$block findInst [lindex $flops $index]] getLocation] x2 y2
            set cost [expr {abs($x1 - $x) + abs($y1 - $y) + abs($x2 - $x) + abs($y2 - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $chain $index]
            }
        }
    }
    lassign $best cost chain index
    set flops [dict get $chains $chain]
    set after [$block findInst [lindex $flops $index]]
    set hop [[$after findITerm SI] getNet]
    [$flop findITerm SI] connect $hop
    [$after findITerm SI] disconnect
    [$after findITerm SI] connect [[$flop findITerm QN] getNet]
    dict set chains $chain [linsert $flops $index [$flop getName]]
    lappend scan_neighbours [$after getName]
    puts "scan: [$flop getName] joins chain $chain before [$after getName]"
}
set plan [open $eco/11_patch_chains.txt w]
dict for {chain flops} $chains {
    puts $plan "$chain [llength $flops] [join $flops]"
}
close $plan

# ------------------------------------------------------------------
# Placement of the patch
# ------------------------------------------------------------------

# Released cells are locked while the patch is legalized, and get their
# own status back afterwards
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} {
        $inst setPlacementStatus [lindex [dict get $released $name] 4]
    }
}
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} {
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        if {$state ne [dict get $released $name]} {
            lappend moved $name
        }
    }
}
if {[llength $moved]} {
    error "[llength $moved] released cells moved, first [lindex $moved 0]"
}

# ------------------------------------------------------------------
# Nets whose pins changed
# ------------------------------------------------------------------

lassign [layout_snapshot $block] cells_after nets_after
set touched [touched_nets $cells_before $nets_before $cells_after $nets_after]
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/11_patch_congestion.rpt

write_db $eco/11_patch.odb
set list [open $eco/11_patch_endpoints.txt w]
foreach entry $patch_rewires {
    puts $list [lindex $entry 0]
}
foreach flop $new_flops {
    puts $list [$flop getName]
}
foreach name $scan_neighbours {
    puts $list $name
}
close $list
set list [open $eco/11_patch_nets.txt w]
puts $list [join $touched "\n"]
close $list

set report [open $reports/11_patch.rpt w]
puts $report "cells added         [llength $added]"
puts $report "cells removed       [llength $swept]"
puts $report "released cells moved [llength $moved]"
puts $report "nets touched        [llength $touched]"
foreach inst $added {
    puts $report "added   [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name $swept {
    puts $report "removed $name"
}
close $report
write_verilog $eco/11_patch.v

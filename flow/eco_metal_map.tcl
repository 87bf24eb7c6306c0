# ------------------------------------------------------------------
# eco_metal_map.tcl  spare cells rewired for a metal-only fix
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings place.tcl]
source [file join [file dirname [info script]] settings scan.tcl]

set out $::env(ECO_METAL_DIR)
open_stage $::env(ECO_METAL_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set connections {}
set taken {}

# ------------------------------------------------------------------
# Objects by name
# ------------------------------------------------------------------

# The database escapes the brackets of a name that holds other characters
# too, so a name is tried as the netlist writes it and then escaped
proc inst {name} {
    set found [$::block findInst $name]
    if {$found eq "NULL"} {
        set found [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$found eq "NULL"} {
        error "no instance $name"
    }
    return $found
}

proc pin {inst_name pin_name} {
    set found [[inst $inst_name] findITerm $pin_name]
    if {$found eq "NULL"} {
        error "$inst_name has no pin $pin_name"
    }
    return $found
}

proc net {name} {
    set found [$::block findNet $name]
    if {$found eq "NULL"} {
        error "no net $name"
    }
    return $found
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Net on a pin, which must be connected
proc net_of {iterm} {
    set found [$iterm getNet]
    if {$found eq "NULL"} {
        error "[pin_name $iterm] is not connected"
    }
    return $found
}

# The cell that drives a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driving cell"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# A spare is free while its output is open
proc free_spares {kind} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![string match "spare_g*_${kind}_*" [$inst getName]] || [lsearch -exact $::taken [$inst getName]] >= 0} {
            continue
        }
        set open 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set open 0
            }
        }
        if {$open} {
            lappend found $inst
        }
    }
    return $found
}

# The free spare of a kind nearest to a list of cells, by the summed
# distance from its centre to theirs
proc take_spare {kind near} {
    set best ""
    foreach spare [free_spares $kind] {
        lassign [centre $spare] x y
        set cost 0
        foreach inst $near {
            lassign [centre $inst] other_x other_y
            incr cost [expr {abs($x - $other_x) + abs($y - $other_y)}]
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $spare]
        }
    }
    if {$best eq ""} {
        error "no free spare of kind $kind"
    }
    set spare [lindex $best 1]
    lappend ::taken [$spare getName]
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    lassign [centre $spare] x y
    puts [format "spare %-24s %-22s at %7.2f %6.2f um" [$spare getName] [[$spare getMaster] getName] \
        [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    return $spare
}

# Moves a pin to a net and notes the connection broken and the one made
proc join_pin {iterm net} {
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "(open)" : [$old getName]}]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    lappend ::connections [list [pin_name $iterm] $old_name [$net getName]]
}

# Output net of a spare, named for the function it carries
proc spare_output {spare pin_name net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
    }
    join_pin [$spare findITerm $pin_name] $net
    return $net
}

# ------------------------------------------------------------------
# Clock and scan of a spare flop
# ------------------------------------------------------------------

# The leaf net of the ungated tree with the sink nearest to the flop
proc join_clock_leaf {flop pattern} {
    lassign [centre $flop] x y
    set best ""
    foreach net [$::block getNets] {
        if {![string match $pattern [$net getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [centre [$iterm getInst]] other_x other_y
            set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net]
            }
        }
    }
    if {$best eq ""} {
        error "no clock leaf net matches $pattern"
    }
    join_pin [$flop findITerm CLK] [lindex $best 1]
    return [lindex $best 1]
}

# The flop joins the hop of a shortest chain whose two flops lie nearest to
# it: its scan input takes the hop's net, and its output drives the next
# flop. Nearness, not the least added wire, is the measure, because the
# output also carries the register's function and a long hop would load it.
proc join_chain {flop chains_in chains_out} {
    set chains [dict create]
    set plan [open $chains_in]
    foreach line [split [string trim [read $plan]] "\n"] {
        set words [split $line]
        dict set chains [lindex $words 0] [lrange $words 2 end]
    }
    close $plan

    set shortest [tcl::mathfunc::min {*}[lmap {chain flops} $chains {llength $flops}]]
    lassign [centre $flop] x y
    set best ""
    dict for {chain flops} $chains {
        if {[llength $flops] != $shortest} {
            continue
        }
        for {set index 1} {$index < [llength $flops]} {incr index} {
            lassign [centre [inst [lindex $flops [expr {$index - 1}]]]] x1 y1
            lassign [centre [inst [lindex $flops $index]]] x2 y2
            set cost [expr {abs($x1 - $x) + abs($y1 - $y) + abs($x2 - $x) + abs($y2 - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $chain $index]
            }
        }
    }
    lassign $best cost chain index
    set flops [dict get $chains $chain]
    set after [inst [lindex $flops $index]]
    join_pin [$flop findITerm SE] [net_of [$after findITerm SE]]
    join_pin [$flop findITerm SI] [net_of [$after findITerm SI]]
    join_pin [$after findITerm SI] [net_of [$flop findITerm QN]]
    dict set chains $chain [linsert $flops $index [$flop getName]]

    set plan [open $chains_out w]
    dict for {name flops} $chains {
        puts $plan "$name [llength $flops] [join $flops]"
    }
    close $plan
    puts "scan: [$flop getName] joins chain $chain before [$after getName]"
    return [list $chain [$after getName]]
}

# ------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------

set places_before [dict create]
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
lassign [layout_snapshot $block] cells_before nets_before

# ------------------------------------------------------------------
# Mapping of the release
# ------------------------------------------------------------------

source $::env(ECO_METAL_MAP)

# ------------------------------------------------------------------
# Cells and nets changed
# ------------------------------------------------------------------

set places_after [dict create]
foreach inst [$block getInsts] {
    dict set places_after [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {$places_after ne $places_before} {
    error "cells were added, removed, moved or resized"
}

lassign [layout_snapshot $block] cells_after nets_after
set touched [touched_nets $cells_before $nets_before $cells_after $nets_after]
set list [open $out/16_map_nets.txt w]
puts $list [join $touched "\n"]
close $list

write_db $out/16_map.odb
write_def $out/16_map.def

set report [open $reports/16_map.rpt w]
puts $report "spare cells used    [llength $taken]"
puts $report "connections         [llength $connections]"
puts $report "nets changed        [llength $touched]"
puts $report ""
puts $report [format "%-44s %-28s %s" pin broken made]
foreach connection $connections {
    puts $report [format "%-44s %-28s %s" {*}$connection]
}
puts $report ""
puts $report "spare cells"
foreach name $taken {
    set inst [inst $name]
    lassign [centre $inst] x y
    puts $report [format "%-24s %-22s %7.2f %6.2f" $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $report ""

# Spares still free, by group and kind
set free [dict create]
set kinds {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(g\d+)_(\w+)_\d+$} [$inst getName] -> group kind] || $kind in {tielo tiehi}} {
        continue
    }
    if {$kind ni $kinds} {
        lappend kinds $kind
    }
    dict incr free "$group $kind" 0
    if {[lsearch -exact $taken [$inst getName]] < 0} {
        dict incr free "$group $kind"
    }
}
set groups [lsort -unique [lmap key [dict keys $free] {lindex $key 0}]]
puts $report "spare cells free, by group and kind"
puts $report [format "%-6s%s" group [join [lmap kind $kinds {format %7s $kind}] ""]]
set totals [dict create]
foreach group $groups {
    set line [format "%-6s" $group]
    foreach kind $kinds {
        set count [dict get $free "$group $kind"]
        dict incr totals $kind $count
        append line [format %7d $count]
    }
    puts $report $line
}
puts $report [format "%-6s%s" total [join [lmap kind $kinds {format %7d [dict get $totals $kind]}] ""]]
puts $report ""
puts $report "nets changed"
foreach name $touched {
    puts $report "    $name"
}
close $report
puts "spare cells: [llength $taken], connections: [llength $connections], nets changed: [llength $touched]"

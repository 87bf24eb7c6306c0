# ------------------------------------------------------------------
# eco_metal_route.tcl  changed nets routed below the held masks
# ------------------------------------------------------------------

# A scratch session: it reads the rewired DEF, turns every other net into
# special wiring that the router must leave alone, and routes the changed
# nets on the lower layers. Only their new wiring is taken from it.
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings place.tcl]
source [file join [file dirname [info script]] settings route.tcl]

set out $::env(ECO_METAL_DIR)
read_def $::env(ECO_METAL_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The highest layer the changed nets may use, and so the lowest held one
set top_layer [$tech findLayer $::env(ECO_METAL_TOP_LAYER)]
set top_level [$top_layer getRoutingLevel]

set changed {}
set list [open $::env(ECO_METAL_NETS)]
foreach name [split [string trim [read $list]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed net $name is not in the DEF"
    }
    lappend changed $net
}
close $list

# ------------------------------------------------------------------
# Held parts of the changed nets
# ------------------------------------------------------------------

# Layer boxes of one wire shape, each as {layer xmin ymin xmax ymax}
proc shape_boxes {shape} {
    if {![$shape isVia]} {
        return [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

# Lowest routing level a shape reaches
proc shape_level {shape} {
    set level 99
    foreach box [shape_boxes $shape] {
        set layer [lindex $box 0]
        if {[$layer getType] eq "ROUTING"} {
            set level [expr {min($level, [$layer getRoutingLevel])}]
        }
    }
    return $level
}

proc touching {a b} {
    lassign $a layer_a ax1 ay1 ax2 ay2
    lassign $b layer_b bx1 by1 bx2 by2
    return [expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# A changed net keeps its shapes above the top layer and the vias that
# land on the top layer from above. Each connected group of them becomes
# one pin of the net, whose boxes are the landings on the top layer, so
# the router joins the group once. Returns the number of groups.
proc hold_upper_part {net} {
    global top_level
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set held {}
    while {[$iterator next $shape]} {
        if {[shape_level $shape] >= $top_level && !(![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] == $top_level)} {
            lappend held [shape_boxes $shape]
        }
    }
    set count [llength $held]
    if {!$count} {
        return 0
    }

    # Groups of held shapes that touch on a common layer
    set group {}
    for {set i 0} {$i < $count} {incr i} {
        lappend group $i
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set joined 0
            foreach a [lindex $held $i] {
                foreach b [lindex $held $j] {
                    if {[touching $a $b]} {
                        set joined 1
                        break
                    }
                }
                if {$joined} {
                    break
                }
            }
            if {$joined} {
                set from [lindex $group $j]
                set to [lindex $group $i]
                for {set k 0} {$k < $count} {incr k} {
                    if {[lindex $group $k] == $from} {
                        lset group $k $to
                    }
                }
            }
        }
    }

    set pins [dict create]
    for {set i 0} {$i < $count} {incr i} {
        foreach box [lindex $held $i] {
            if {[[lindex $box 0] getRoutingLevel] == $top_level && [[lindex $box 0] getType] eq "ROUTING"} {
                dict lappend pins [lindex $group $i] $box
            }
        }
    }
    if {[dict size $pins] != [llength [lsort -unique $group]]} {
        error "net [$net getName]: a held group has no via down to the top layer"
    }
    set index 0
    dict for {key boxes} $pins {
        set bterm [odb::dbBTerm_create $net "[$net getName]__held_$index"]
        $bterm setIoType INOUT
        $bterm setSigType SIGNAL
        set bpin [odb::dbBPin_create $bterm]
        foreach box [lsort -unique $boxes] {
            lassign $box layer x1 y1 x2 y2
            odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        }
        $bpin setPlacementStatus FIRM
        incr index
    }
    return $index
}

set held_groups 0
foreach net $changed {
    incr held_groups [hold_upper_part $net]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ------------------------------------------------------------------
# Every other net held as special wiring
# ------------------------------------------------------------------

set held_nets 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $changed} {
        continue
    }
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held_nets
}
puts "changed nets: [llength $changed], held groups above [$top_layer getName]: $held_groups, held nets: $held_nets"

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-[$top_layer getName] -clock $min_routing_layer-[$top_layer getName]
global_route -congestion_report_file $reports/17_route_congestion.rpt
detailed_route -bottom_routing_layer M1 -top_routing_layer [$top_layer getName] \
    -output_drc $reports/17_route_drc.rpt -droute_end_iter $detail_iterations -verbose 1

write_def $out/17_scratch.def

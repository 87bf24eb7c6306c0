# ------------------------------------------------------------------
# eco_spares.tcl  spare cell groups for later metal-only fixes
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings place.tcl]
source [file join [file dirname [info script]] settings scan.tcl]

# ------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------

# Each standard-cell area is cut into columns of about region_width and
# bands of region_rows rows. A region that holds at least min_region_cells
# logic cells gets one group for each started cells_per_group of them, at
# the centroids of equal slices of its cells taken along x.
set region_width      28.0
set region_rows       104
set cells_per_group   1000
set min_region_cells  10
set group_rows        3

# Kind, cell, count per group and the inputs tied high; all other inputs are
# tied low. The ties put each cell in the input state of least leakage in
# its Liberty view (a NAND2 with both inputs low leaks 2.8 nW at SS, against
# 7.2 nW on average). The kit has no mux cell, so AO22 with a spare
# inverter on the select stands in for one.
#
# The spare flops stay off the clock tree, with the clock tied high, so the
# tree, its skew and its sinks are those of the start database. A fix that
# takes a flop joins its clock to the nearest leaf net of the tree.
set spare_kinds {
    inv    INVx1_ASAP7_75t_L    2  {}
    buf    BUFx2_ASAP7_75t_L    1  {A}
    nand2  NAND2x1_ASAP7_75t_L  2  {}
    nor2   NOR2x1_ASAP7_75t_L   2  {A B}
    and2   AND2x2_ASAP7_75t_L   1  {}
    or2    OR2x2_ASAP7_75t_L    1  {A B}
    aoi21  AOI21x1_ASAP7_75t_L  1  {A1 A2 B}
    oai21  OAI21x1_ASAP7_75t_L  1  {}
    xor2   XOR2x1_ASAP7_75t_L   1  {}
    ao22   AO22x1_ASAP7_75t_L   1  {A1 A2 B1 B2}
    flop   SDFHx1_ASAP7_75t_L   2  {CLK}
}
set tie_low_cell      TIELOx1_ASAP7_75t_L
set tie_high_cell     TIEHIx1_ASAP7_75t_L

open_stage $::env(ECO_SPARES_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Cells of the kinds
# ------------------------------------------------------------------

# The scan flop is barred only from synthesis, which maps plain flops that
# the scan stage swaps later, so it alone may match the list.
set masters [dict create]
set kind_cells [list tielo $tie_low_cell tiehi $tie_high_cell]
foreach {kind name count high} $spare_kinds {
    lappend kind_cells $kind $name
}
foreach {kind name} $kind_cells {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spare kind $kind: no cell $name"
    }
    foreach pattern $::env(DONT_USE) {
        if {[string match $pattern $name] && ![string match $scan_match $name]} {
            error "spare kind $kind: $name matches the dont-use pattern $pattern"
        }
    }
    dict set masters $kind $master
}
foreach {kind name count high} $spare_kinds {
    foreach pin $high {
        if {[[dict get $masters $kind] findMTerm $pin] eq "NULL"} {
            error "spare kind $kind: $name has no pin $pin"
        }
    }
}

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "the database already holds spare cells ([$inst getName])"
    }
}

# ------------------------------------------------------------------
# Existing placement
# ------------------------------------------------------------------

# Location and orientation of every instance, by name
proc placement_snapshot {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

remove_fillers
set places_before [placement_snapshot $block]
set status_before [dict create]
foreach inst [$block getInsts] {
    dict set status_before [$inst getName] [$inst getPlacementStatus]
}

# ------------------------------------------------------------------
# Standard-cell areas and rows
# ------------------------------------------------------------------

set spans {}
set row_orient [dict create]
set row_bottom {}
set row_top {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
    lappend row_bottom [$box yMin]
    lappend row_top [$box yMax]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [tcl::mathfunc::min {*}$row_bottom]
set core_top [tcl::mathfunc::max {*}$row_top]
set row_count [expr {($core_top - $core_bottom) / $row_height}]

# Rows are cut by the macro columns and their keep-outs, so the spans that
# overlap merge into the areas between the columns
set areas {}
foreach span [lsort -integer -index 0 [lsort -unique $spans]] {
    lassign $span left right
    if {[llength $areas] && $left <= [lindex $areas end 1]} {
        lset areas end 1 [expr {max([lindex $areas end 1], $right)}]
    } else {
        lappend areas [list $left $right]
    }
}

# ------------------------------------------------------------------
# Regions of logic
# ------------------------------------------------------------------

set region_height [expr {$region_rows * $row_height}]
set band_count [expr {int(ceil(double($row_count) / $region_rows))}]
set regions [dict create]
set logic_points {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend logic_points [list $x $y]
    set area_index 0
    foreach area $areas {
        lassign $area left right
        if {$x >= $left && $x < $right} {
            set columns [expr {max(1, int(round(($right - $left) / ($region_width * $dbu))))}]
            set column [expr {min($columns - 1, int(($x - $left) * $columns / ($right - $left)))}]
            set band [expr {min($band_count - 1, int(($y - $core_bottom) / $region_height))}]
            dict lappend regions [format "%d %03d %d" $area_index $column $band] [list $x $y]
            break
        }
        incr area_index
    }
}

set groups {}
foreach key [lsort [dict keys $regions]] {
    set points [lsort -integer -index 0 [dict get $regions $key]]
    set count [llength $points]
    if {$count < $min_region_cells} {
        continue
    }
    set slices [expr {($count + $cells_per_group - 1) / $cells_per_group}]
    for {set slice 0} {$slice < $slices} {incr slice} {
        set first [expr {$slice * $count / $slices}]
        set last [expr {($slice + 1) * $count / $slices - 1}]
        set sum_x 0
        set sum_y 0
        foreach point [lrange $points $first $last] {
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
        }
        set members [expr {$last - $first + 1}]
        lappend groups [list [lindex $key 0] [expr {$sum_x / $members}] [expr {$sum_y / $members}] $members]
    }
}
if {![llength $groups]} {
    error "no region holds $min_region_cells logic cells"
}

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Cells of a group start in group_rows rows around its centre, widest first
# into the row with the least width, and the legaliser then takes each to
# the nearest free sites.
set spare_insts {}
set spare_nets {}
set group_names {}
set group_index 0
foreach group $groups {
    lassign $group area_index centre_x centre_y members
    set group_name [format "g%02d" $group_index]
    lappend group_names $group_name
    incr group_index

    set low_net [odb::dbNet_create $block spare_${group_name}_low]
    set high_net [odb::dbNet_create $block spare_${group_name}_high]
    lappend spare_nets $low_net $high_net

    set cells [list [list tielo 0 [dict get $masters tielo] {}] [list tiehi 0 [dict get $masters tiehi] {}]]
    foreach {kind name count high} $spare_kinds {
        for {set n 0} {$n < $count} {incr n} {
            lappend cells [list $kind $n [dict get $masters $kind] $high]
        }
    }
    set cells [lsort -decreasing -command {apply {{a b} {
        expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}}}} $cells]

    set total_width 0
    foreach cell $cells {
        incr total_width [[lindex $cell 2] getWidth]
    }
    lassign [lindex $areas $area_index] left right
    set start_x [expr {$centre_x - $total_width / $group_rows / 2}]
    set first_row [expr {int(round(double($centre_y - $core_bottom) / $row_height)) - $group_rows / 2}]
    set first_row [expr {max(0, min($row_count - $group_rows, $first_row))}]
    set used [lrepeat $group_rows 0]

    foreach cell $cells {
        lassign $cell kind n master high
        set inst [odb::dbInst_create $block $master spare_${group_name}_${kind}_$n]
        lappend spare_insts $inst

        set row 0
        for {set k 1} {$k < $group_rows} {incr k} {
            if {[lindex $used $k] < [lindex $used $row]} {
                set row $k
            }
        }
        set x [expr {$start_x + [lindex $used $row]}]
        set x [expr {$left + (($x - $left) / $site_width) * $site_width}]
        set x [expr {max($left, min($right - [$master getWidth], $x))}]
        set y [expr {$core_bottom + ($first_row + $row) * $row_height}]
        lset used $row [expr {[lindex $used $row] + [$master getWidth]}]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED

        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {$kind eq "tielo"} {
                $iterm connect $low_net
            } elseif {$kind eq "tiehi"} {
                $iterm connect $high_net
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect [expr {[$mterm getName] in $high ? $high_net : $low_net}]
            }
        }
    }
}

global_connect
foreach inst $spare_insts {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}

# ------------------------------------------------------------------
# Legal placement with every existing cell held
# ------------------------------------------------------------------

dict for {name status} $status_before {
    [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $status_before {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

set moved {}
set places_after [placement_snapshot $block]
dict for {name place} $places_before {
    if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "[llength $moved] existing cells moved or vanished, first [lindex $moved 0]"
}

# The router and repair must leave the spares and their ties alone. A later
# fix clears dont_touch on the cells it takes before it rewires them.
foreach inst $spare_insts {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}

write_db $::env(ECO_SPARES_OUT)

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set kinds [dict keys $masters]
set group_cells [dict create]
set group_boxes [dict create]
set kind_totals [dict create]
set spare_area 0.0
foreach inst $spare_insts {
    regexp {^spare_(g\d+)_(\w+)_\d+$} [$inst getName] -> group_name kind
    dict incr group_cells "$group_name $kind"
    dict incr kind_totals $kind
    set box [$inst getBBox]
    dict lappend group_boxes $group_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set spare_area [expr {$spare_area + ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / double($dbu * $dbu)}]
}

set centres {}
set lines {}
foreach group $groups group_name $group_names {
    set boxes [dict get $group_boxes $group_name]
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    lappend centres [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
    set line [format "%-6s %8.2f %7.2f %5.1fx%-4.1f %6d" $group_name \
        [expr {($x_min + $x_max) / 2.0 / $dbu}] [expr {($y_min + $y_max) / 2.0 / $dbu}] \
        [expr {($x_max - $x_min) / double($dbu)}] [expr {($y_max - $y_min) / double($dbu)}] [lindex $group 3]]
    set group_total 0
    foreach kind $kinds {
        set count [expr {[dict exists $group_cells "$group_name $kind"] ? [dict get $group_cells "$group_name $kind"] : 0}]
        append line [format " %6d" $count]
        incr group_total $count
    }
    lappend lines [append line [format " %6d" $group_total]]
}

# Manhattan distance from each logic cell to the nearest group centre
set reach {}
foreach point $logic_points {
    lassign $point x y
    set nearest {}
    foreach centre $centres {
        lappend nearest [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    }
    lappend reach [expr {[tcl::mathfunc::min {*}$nearest] / double($dbu)}]
}
set reach [lsort -real $reach]
set logic_count [llength $reach]
set spare_count [llength $spare_insts]

set report [open $::env(ECO_SPARES_REPORT) w]
puts $report "spare groups         [llength $groups]"
puts $report "spare cells          $spare_count ([format %.1f [expr {100.0 * $spare_count / $logic_count}]]% of $logic_count logic cells)"
puts $report "spare cell area      [format %.2f $spare_area] um2"
puts $report "existing cells moved [llength $moved]"
puts $report [format "reach                mean %.1f um, 90%% within %.1f um, 99%% within %.1f um, farthest %.1f um" \
    [expr {[tcl::mathop::+ {*}$reach] / $logic_count}] [lindex $reach [expr {int(0.9 * $logic_count)}]] \
    [lindex $reach [expr {int(0.99 * $logic_count)}]] [lindex $reach end]]
puts $report ""
set header [format "%-6s %8s %7s %-10s %6s" group x_um y_um span_um logic]
foreach kind $kinds {
    append header [format " %6s" $kind]
}
puts $report [append header [format " %6s" cells]]
foreach line $lines {
    puts $report $line
}
set line [format "%-6s %8s %7s %-10s %6d" total "" "" "" $logic_count]
foreach kind $kinds {
    append line [format " %6d" [dict get $kind_totals $kind]]
}
puts $report [append line [format " %6d" $spare_count]]
puts $report ""
puts $report "kind   cell                  per group  total  inputs tied high"
puts $report [format "%-6s %-21s %9d %6d  %s" tielo $tie_low_cell 1 [dict get $kind_totals tielo] "(drives spare_<group>_low)"]
puts $report [format "%-6s %-21s %9d %6d  %s" tiehi $tie_high_cell 1 [dict get $kind_totals tiehi] "(drives spare_<group>_high)"]
foreach {kind name count high} $spare_kinds {
    puts $report [format "%-6s %-21s %9d %6d  %s" $kind $name $count [dict get $kind_totals $kind] \
        [expr {[llength $high] ? $high : "none"}]]
}
close $report
puts "spare groups: [llength $groups], spare cells: $spare_count, existing cells moved: 0"

# ------------------------------------------------------------------
# hold_classes.tcl  hold buffers counted by the path they serve
# ------------------------------------------------------------------

set both_corners 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings place.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
source [file join [file dirname [info script]] settings scan.tcl]

set database $::env(HOLD_DATABASE)
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $clock_wire_layer
if {$::env(HOLD_SPEF) ne ""} {
    read_tree_constraints [list read_spef $::env(HOLD_SPEF)]
} else {
    read_tree_constraints {estimate_parasitics -placement}
}

set block [ord::get_db_block]
set failures {}

# ------------------------------------------------------------------
# Stage of each hold buffer
# ------------------------------------------------------------------

# A buffer belongs to the first stage whose DEF holds it. The list runs in
# flow order and ends with the database that is classified.
set stage_of [dict create]
foreach {stage def} $::env(HOLD_STAGES) {
    set file [open $def]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*-\s+(\S+)\s} $line -> name] && [string match $hold_cell_match $name]
            && ![dict exists $stage_of $name]} {
            dict set stage_of $name $stage
        }
        if {[string match "END COMPONENTS*" $line]} {
            break
        }
    }
    close $file
}

# ------------------------------------------------------------------
# Cell kinds
# ------------------------------------------------------------------

proc lib_cell {inst} {
    return [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
}

proc is_repeater {inst} {
    if {[[$inst getMaster] isBlock]} {
        return 0
    }
    set cell [lib_cell $inst]
    return [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
}

# First of the pins that passes the test, such as isOutputSignal
proc first_pin {pins test} {
    foreach pin $pins {
        if {[$pin $test]} {
            return $pin
        }
    }
    return ""
}

# ------------------------------------------------------------------
# Clock gating groups
# ------------------------------------------------------------------

# A flop belongs to the clock gate found first behind its clock pin through
# the tree's buffers, or to the free clock.
proc clock_group {inst} {
    global clock_gate_match
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [first_pin [$net getITerms] isOutputSignal]
        if {$driver eq ""} {
            return free
        }
        set source [$driver getInst]
        if {[string match $clock_gate_match [[$source getMaster] getName]]} {
            return [$source getName]
        }
        if {![is_repeater $source]} {
            error "clock of [$inst getName] comes from [$source getName], neither a buffer nor a clock gate"
        }
        set net [[first_pin [$source getITerms] isInputSignal] getNet]
    }
}

# ------------------------------------------------------------------
# Paths through each hold buffer
# ------------------------------------------------------------------

# Loads reached from a net through buffers and inverters, as pins or ports
proc end_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {[is_repeater $inst]} {
            lappend found {*}[end_loads [[first_pin [$inst getITerms] isOutputSignal] getNet]]
        } else {
            lappend found [list pin "[$inst getName]/[[$pin getMTerm] getName]"]
        }
    }
    return $found
}

set hold_cells {}
foreach inst [$block getInsts] {
    if {[string match $hold_cell_match [$inst getName]]} {
        lappend hold_cells $inst
    }
}

# The worst fast-corner hold path into each end pin, found in one search
set end_pins {}
set cell_ends [dict create]
foreach inst $hold_cells {
    set ends [lsort -unique [end_loads [[first_pin [$inst getITerms] isOutputSignal] getNet]]]
    dict set cell_ends [$inst getName] $ends
    foreach end $ends {
        lassign $end kind name
        set object [expr {$kind eq "port" ? [sta::find_port $name] : [sta::find_pin $name]}]
        if {$object eq "NULL" || $object eq ""} {
            error "the timer does not know $kind $name"
        }
        lappend end_pins $object
        dict set timer_name $name [get_full_name $object]
    }
}
set worst [dict create]
foreach path [find_timing_paths -to [lsort -unique $end_pins] -path_delay min -scenes fast \
                  -endpoint_path_count 1 -group_path_count 1000000 -unique_paths_to_endpoint] {
    set end [get_full_name [get_property $path endpoint]]
    dict set worst $end [list [get_full_name [get_property $path startpoint]] [get_property $path slack]]
}

# ------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------

# Rows of the report as class, mode and path. A cell whose class and mode
# match no row, or whose ends differ in class, is not classified.
set rows {
    a shift "Q to SI across clock gating groups"
    b shift "Q to SI within one clock gating group"
    c func  "into or out of a macro"
    d func  "from an input port or to an output port"
    d shift "from scan_in or to scan_out"
    e func  "register to register"
    f func  "other, listed below"
}

set row_of [dict create]
foreach {class mode title} $rows {
    dict set row_of [list $class $mode] $title
}

proc instance_of {name} {
    return [[ord::get_db_block] findInst [string range $name 0 [string last / $name]-1]]
}

proc pin_of {name} {
    return [string range $name [string last / $name]+1 end]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Class, mode and a description of the path from start into one end
proc end_class {end start} {
    global scan_match scan_out_port
    lassign $end kind name
    if {$kind eq "port"} {
        set mode [expr {[string match "$scan_out_port\\\[*" $name] ? "shift" : "func"}]
        return [list d $mode "to $name"]
    }
    set end_inst [instance_of $name]
    set mode [expr {[pin_of $name] eq "SI" ? "shift" : "func"}]
    if {[string first / $start] < 0} {
        return [list d $mode "from $start"]
    }
    set start_inst [instance_of $start]
    if {[[$end_inst getMaster] isBlock] || [[$start_inst getMaster] isBlock]} {
        return [list c $mode "[$start_inst getName] to $name"]
    }
    set end_scan [string match $scan_match [[$end_inst getMaster] getName]]
    set start_scan [string match $scan_match [[$start_inst getMaster] getName]]
    if {$end_scan && $start_scan && $mode eq "shift"} {
        set from [clock_group $start_inst]
        set to [clock_group $end_inst]
        lassign [centre $start_inst] x0 y0
        lassign [centre $end_inst] x1 y1
        set distance [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        set shared [expr {[[$start_inst findITerm CLK] getNet] eq [[$end_inst findITerm CLK] getNet]}]
        return [list [expr {$from eq $to ? "b" : "a"}] shift [format "%s to %s  %.1f um  gates %s %s  leaf %s" \
            [$start_inst getName] [$end_inst getName] $distance $from $to [expr {$shared ? "shared" : "apart"}]]]
    }
    if {[[$start_inst getMaster] isSequential] && [[$end_inst getMaster] isSequential] && $mode eq "func"} {
        return [list e func "[$start_inst getName] to $name"]
    }
    return [list f $mode "[$start_inst getName] to $name"]
}

proc count_of {counts key field} {
    return [expr {[dict exists $counts $key $field] ? [dict get $counts $key $field] : 0}]
}

set counts [dict create]
set lines {}
foreach inst $hold_cells {
    set name [$inst getName]
    set classes {}
    set details {}
    set untimed {}
    foreach end [dict get $cell_ends $name] {
        set timer_end [dict get $timer_name [lindex $end 1]]
        if {![dict exists $worst $timer_end]} {
            # A load that ends no path, such as a gate in front of a clock
            # gate's enable, is classed by the worst path through it
            set through [expr {[lindex $end 0] eq "pin" ? [sta::find_pin [lindex $end 1]] : ""}]
            set paths [expr {$through eq "" ? {} : [find_timing_paths -through $through -path_delay min \
                -scenes fast -group_path_count 1]}]
            if {![llength $paths]} {
                lappend untimed [lindex $end 1]
                continue
            }
            set path [lindex $paths 0]
            set endpoint [get_property $path endpoint]
            set end [list [expr {[string first / [get_full_name $endpoint]] < 0 ? "port" : "pin"}] \
                [get_full_name $endpoint]]
            dict set worst $timer_end [list [get_full_name [get_property $path startpoint]] [get_property $path slack]]
        }
        lassign [dict get $worst $timer_end] start slack
        lassign [end_class $end $start] class mode detail
        lappend classes [list $class $mode]
        lappend details [format "%s  slack %.1f ps" $detail $slack]
    }
    if {[llength $untimed]} {
        lappend failures "$name: no hold path into [lindex $untimed 0] ([llength $untimed] of\
            [llength [dict get $cell_ends $name]] ends)"
        continue
    }
    set classes [lsort -unique $classes]
    if {![llength $classes]} {
        lappend failures "$name: drives no load"
        continue
    }
    if {[llength $classes] != 1} {
        lappend failures "$name: serves ends of classes [join $classes {, }] ([join $details {; }])"
        continue
    }
    if {![dict exists $stage_of $name]} {
        lappend failures "$name: in none of the stage DEFs"
        continue
    }
    if {![dict exists $row_of [lindex $classes 0]]} {
        lappend failures "$name: class and mode [lindex $classes 0] have no row ([join $details {; }])"
        continue
    }
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set key [concat [lindex $classes 0] [dict get $stage_of $name]]
    dict set counts $key cells [expr {[count_of $counts $key cells] + 1}]
    dict set counts $key area [expr {[count_of $counts $key area] + $area}]
    lappend lines [format "%-12s %s %-5s %-6s %-20s %s" $name {*}[lindex $classes 0] [dict get $stage_of $name] \
        [$master getName] [join $details {; }]]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set stages [dict keys $::env(HOLD_STAGES)]
set out [open $::env(HOLD_REPORT) w]
puts $out "Hold buffers by the path they serve, as cells and um2 by stage\n"
puts $out [format "%-5s %-5s %-42s%s" class mode path [join [lmap stage [concat $stages total] {format "%14s" $stage}] ""]]
set total_cells 0
set total_area 0.0
foreach {class mode title} $rows {
    set row [format "%-5s %-5s %-42s" $class $mode $title]
    set cells 0
    set area 0.0
    foreach stage $stages {
        set stage_cells [count_of $counts [list $class $mode $stage] cells]
        set stage_area [count_of $counts [list $class $mode $stage] area]
        append row [format "%6d %7.1f" $stage_cells $stage_area]
        incr cells $stage_cells
        set area [expr {$area + $stage_area}]
    }
    append row [format "%6d %7.1f" $cells $area]
    puts $out $row
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
}
set stage_totals ""
foreach stage $stages {
    set cells 0
    set area 0.0
    foreach {class mode title} $rows {
        incr cells [count_of $counts [list $class $mode $stage] cells]
        set area [expr {$area + [count_of $counts [list $class $mode $stage] area]}]
    }
    append stage_totals [format "%6d %7.1f" $cells $area]
}
puts $out [format "%-54s%s%6d %7.1f" total $stage_totals $total_cells $total_area]
puts $out "\nhold buffers [llength $hold_cells], classified $total_cells"
foreach failure $failures {
    puts $out "FAIL $failure"
}
puts $out ""
puts $out [join $lines "\n"]
close $out

if {[llength $failures] || $total_cells != [llength $hold_cells]} {
    error "[expr {[llength $hold_cells] - $total_cells}] of [llength $hold_cells] hold buffers not classified"
}

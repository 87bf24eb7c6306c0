# ------------------------------------------------------------------
# load.tcl  technology, cells and libraries of every stage
# ------------------------------------------------------------------

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Stages from the clock tree on time the slow and the fast corner together.
# The macros have only a typical view, which serves both.
if {[info exists both_corners] && $both_corners} {
    define_corners slow fast
    foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)

# ------------------------------------------------------------------
# Grade settings
# ------------------------------------------------------------------

# A faster grade keeps the settings it changes in a folder of its own,
# named by GRADE_SETTINGS and read after the common ones. A derivative of
# a grade names the grade's folder and then its own.
proc read_grade_settings {} {
    if {![info exists ::env(GRADE_SETTINGS)] || $::env(GRADE_SETTINGS) eq ""} {
        return
    }
    foreach folder $::env(GRADE_SETTINGS) {
        foreach file [lsort [glob -directory $folder *.tcl]] {
            uplevel #0 [list source $file]
        }
    }
}

# Setup repair sizes with the flow's own cells first. Where that leaves a
# path short of the margin, a second repair may take the cells of
# SETUP_CELLS (a grade's faster threshold voltage) on the failing paths
# alone, so that they are placed by slack.
proc repair_setup {args} {
    repair_timing -setup {*}$args
    set faster [expr {[info exists ::env(SETUP_CELLS)] ? $::env(SETUP_CELLS) : ""}]
    if {$faster eq ""} {
        return
    }
    set margin [expr {[dict exists $args -setup_margin] ? [dict get $args -setup_margin] : 0}]
    set worst [sta::worst_slack -max]
    if {$worst >= $margin} {
        puts [format "setup repair: worst slack %.1f ps meets the %.1f ps margin without %s" $worst $margin $faster]
        return
    }
    puts [format "setup repair: worst slack %.1f ps under the %.1f ps margin, %s on failing paths" $worst $margin $faster]
    unset_dont_use $faster
    repair_timing -setup -few_cells {*}$args
    set_dont_use $faster
}

# A grade may repair slew and capacitance with a margin, in percent, under
# the limits, where sign-off's extraction reads a little slower
proc repair_electrical {} {
    set margins {}
    if {[info exists ::repair_margin]} {
        set margins [list -slew_margin $::repair_margin -cap_margin $::repair_margin]
    }
    repair_design {*}$margins

    # The functional constraints hold the test ports constant, so their
    # nets show no slew there. A grade may name them to be repaired again
    # with that case lifted.
    if {[info exists ::repair_test_ports]} {
        set ports [get_ports $::repair_test_ports]
        unset_case_analysis $ports
        repair_design {*}$margins
        set_case_analysis 0 $ports
    }
}

# ------------------------------------------------------------------
# Stage database
# ------------------------------------------------------------------

# Stages before the clock tree have no clock wire layer in their settings,
# and keep the platform's clock wire values
proc open_stage {database} {
    read_grade_settings
    read_db $database
    source $::env(SET_RC_TCL)
    if {[info exists ::clock_wire_layer]} {
        set_wire_rc -clock -layer $::clock_wire_layer
    }
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::clock_layers
    set_dont_use $::env(DONT_USE)
    if {[info exists ::env(SETUP_CELLS)] && $::env(SETUP_CELLS) ne ""} {
        set_dont_use $::env(SETUP_CELLS)
    }
}

# ------------------------------------------------------------------
# Constraints behind a built tree
# ------------------------------------------------------------------

# Port delays count from the mean register arrival once the tree is built,
# so the constraints are read a second time, once the parasitics command
# has given the wires.
proc read_tree_constraints {parasitics} {
    read_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
    {*}$parasitics
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    set_propagated_clock [all_clocks]
    {*}$parasitics
}

# ------------------------------------------------------------------
# Changes on a routed database
# ------------------------------------------------------------------

# Each cell and the pins of each net are noted, so that the nets whose
# pins change or move afterwards lose their wires and are routed again.
proc layout_snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set nets [$net getName] [lsort [lmap pin [$net getITerms] {
            list [[$pin getInst] getName] [[$pin getMTerm] getName]}]]
    }
    return [list $cells $nets]
}

# Nets whose pins changed, or whose cells moved or changed size, lose their
# wires and are routed again
proc changed_cells {cells_before cells_after} {
    set moved [dict create]
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
            dict set moved $name 1
        }
    }
    return $moved
}

proc touched_nets {cells_before nets_before cells_after nets_after} {
    set moved [changed_cells $cells_before $cells_after]
    set touched {}
    dict for {name pins} $nets_after {
        set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
        foreach pin $pins {
            if {[dict exists $moved [lindex $pin 0]]} {
                set changed 1
            }
        }
        if {$changed} {
            lappend touched $name
        }
    }
    return $touched
}

# Wire of each signal net by length, segment count and corner, to tell
# which nets a router run changed
proc wire_state {block} {
    set wires [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {![$net isSpecial] && $wire ne "NULL"} {
            set box [$wire getBBox]
            dict set wires [$net getName] [list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $wires
}

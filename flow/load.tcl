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
# Stage database
# ------------------------------------------------------------------

# Stages before the clock tree have no clock wire layer in their settings,
# and keep the platform's clock wire values
proc open_stage {database} {
    read_db $database
    source $::env(SET_RC_TCL)
    if {[info exists ::clock_wire_layer]} {
        set_wire_rc -clock -layer $::clock_wire_layer
    }
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::clock_layers
    set_dont_use $::env(DONT_USE)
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

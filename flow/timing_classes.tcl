# ------------------------------------------------------------------
# timing_classes.tcl  worst slack of each path class
# ------------------------------------------------------------------

set both_corners 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings place.tcl]
source [file join [file dirname [info script]] settings cts.tcl]

open_stage $::env(CLASS_DATABASE)
read_tree_constraints [list read_spef $::env(CLASS_SPEF)]

# ------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------

# Each class is a from, through and to list; an empty list leaves that end
# open. F1 starts at the macro outputs and ends at the registers behind way
# select, F2 ends at the macro address pins, and the in-flight class ends at
# the block ID state of btb_inflight.
set macros      [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]
set north_in    [get_ports -filter "direction == input" fetch_*]
set north_out   [get_ports -filter "direction == output" fetch_*]
set south_in    [get_ports -filter "direction == input" {redirect_* update_* retire_* rst_n}]
set south_out   [get_ports -filter "direction == output" {redirect_* update_* retire_*}]
set address     [get_pins -of_objects $macros -filter "direction == input"]
set inflight    [get_pins -hierarchical {inflight.next_id*/D inflight.in_flight*/D}]

# Enables of the clock gates in front of the macro clock pins, where a
# layout has them
set gate_enables {}
foreach clock_pin [get_pins -of_objects $macros -filter "is_clock"] {
    foreach driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
        set gate [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $gate ref_name]]} {
            lappend gate_enables [get_pins -of_objects $gate -filter "name == ENA"]
        }
    }
}

set classes [list \
    "F1 macro to way select"        [list -from $macros] \
    "F2 next fetch to macro inputs" [list -to $address] \
    {*}[if {[llength $gate_enables]} {list "F2 next fetch to macro gates" [list -to $gate_enables]}] \
    "in-flight ID"                  [list -to $inflight] \
    "north inputs"                  [list -from $north_in] \
    "north outputs"                 [list -to $north_out] \
    "south inputs"                  [list -from $south_in] \
    "south outputs"                 [list -to $south_out] \
    "all paths"                     {}]

proc worst_path {side corner selection} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 {*}$selection]
    if {![llength $ends]} {
        error "no $side path at $corner for $selection"
    }
    set end [lindex $ends 0]
    return [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report [open $::env(CLASS_REPORT) w]
puts $report [format "%-30s %12s %12s  %s" class "setup slow" "hold fast" "worst setup endpoint"]
foreach {name selection} $classes {
    lassign [worst_path max slow $selection] setup endpoint
    lassign [worst_path min fast $selection] hold
    puts $report [format "%-30s %9.1f ps %9.1f ps  %s" $name $setup $hold $endpoint]
}
close $report

# ------------------------------------------------------------------
# eco_route.tcl  routing, repair and fill of the patched layout
# ------------------------------------------------------------------

set both_corners 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings place.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
source [file join [file dirname [info script]] settings route.tcl]
source [file join [file dirname [info script]] report.tcl]

set eco $::env(ECO_DIR)
open_stage $::env(ECO_ROUTE_IN)
set block [ord::get_db_block]

# Nets whose wire differs from the released one, new nets included
proc rerouted_nets {before after} {
    set nets {}
    dict for {name state} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $state} {
            lappend nets $name
        }
    }
    return $nets
}

set list [open $eco/11_released_wires.txt]
set released_wires [read $list]
close $list

# ------------------------------------------------------------------
# Nets without wires
# ------------------------------------------------------------------

set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        incr unrouted
    }
}
puts "nets to route: $unrouted"
detailed_route -output_drc $reports/13_route_drc.rpt -droute_end_iter $detail_iterations -verbose 1

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco/13_route.spef
read_tree_constraints [list read_spef $eco/13_route.spef]
report_timing_summary $reports/13_route_timing.rpt

# Worst paths through the patch and into the patched registers
proc report_patch_paths {path} {
    set cells [get_cells -quiet eco_*]
    foreach entry $::patch_endpoints {
        set cells [concat $cells [get_cells -quiet $entry]]
    }
    set pins [get_pins -quiet -of_objects $cells -filter "direction == input"]
    set out [open $path w]
    set slacks [dict create]
    foreach corner {slow fast} {
        foreach {side name} {max setup min hold} {
            set worst [find_timing_paths -path_delay $side -scenes $corner -through $pins -group_path_count 1]
            set slack [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
            puts $out [format "%-5s %-5s worst slack through the patch %8s ps" $corner $name $slack]
            dict set slacks $corner $name $slack
        }
    }
    close $out
    foreach {side corner} {max slow min fast} {
        report_checks -path_delay $side -scenes $corner -through $pins -group_path_count 3 \
            -fields {slew cap input_pin fanout} -digits 1 >> $path
    }
    return $slacks
}

set patch_endpoints {}
set list [open $eco/11_patch_endpoints.txt]
foreach line [split [string trim [read $list]] "\n"] {
    lappend patch_endpoints $line
}
close $list
set slacks [report_patch_paths $reports/13_route_patch_timing.rpt]

# Repair is confined to the patch: released paths were signed off as they
# are. The patch paths of this release meet both margins once routed, so
# the stage only stops if a later patch misses one.
set setup_slack [dict get $slacks slow setup]
set hold_slack [dict get $slacks fast hold]
if {$setup_slack eq "none" || $hold_slack eq "none"} {
    error "no timed path runs through the patch"
}
if {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin} {
    error "patch paths miss the repair margins: setup $setup_slack ps, hold $hold_slack ps"
}

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

set antennas [check_antennas -report_file $reports/13_route_antenna.rpt]
filler_placement $filler_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------

set rerouted [rerouted_nets $released_wires [wire_state $block]]
set list [open $eco/13_rerouted_nets.txt w]
puts $list [join $rerouted "\n"]
close $list

# The database and DEF are written ahead of the extraction, which drops the
# router's patches
write_db $eco/final.odb
write_def $eco/final.def
write_routed_netlists $eco/final

report_extracted $eco/final.spef $reports/13_final
report_patch_paths $reports/13_final_patch_timing.rpt

set report [open $reports/13_route_summary.rpt w]
puts $report "nets routed         $unrouted"
puts $report "nets rerouted       [llength $rerouted]"
puts $report "antenna violations  $antennas"
close $report

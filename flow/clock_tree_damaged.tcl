# ------------------------------------------------------------------
# clock_tree_damaged.tcl  clock tree report with one macro group late
# ------------------------------------------------------------------

set both_corners 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings floorplan.tcl]
source [file join [file dirname [info script]] settings place.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
source [file join [file dirname [info script]] report.tcl]

open_stage $::env(CLOCK_DATABASE)

# ------------------------------------------------------------------
# Late macro group
# ------------------------------------------------------------------

# Eight of the smallest trim buffers go between the first feed buffer and
# its macro pins, beside the feed buffer. The database is never written.
set block [ord::get_db_block]
set feed_net [$block findNet macro_clock_0]
if {$feed_net eq "NULL"} {
    error "$::env(CLOCK_DATABASE) has no macro feed net macro_clock_0"
}
set macro_pins {}
foreach pin [$feed_net getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} {
        lappend macro_pins $pin
    }
}
if {![llength $macro_pins]} {
    error "macro_clock_0 drives no macro clock pin"
}
lassign [[$block findInst macro_feed_0] getLocation] feed_x feed_y

set master [[ord::get_db] findMaster [lindex $trim_buffers end]]
set net $feed_net
for {set stage 1} {$stage <= 8} {incr stage} {
    set output [odb::dbNet_create $block "macro_clock_0_late_$stage"]
    $output setSigType CLOCK
    set inst [odb::dbInst_create $block $master "macro_feed_0_late_$stage"]
    $inst setLocation $feed_x $feed_y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    set net $output
}
foreach pin $macro_pins {
    $pin disconnect
    $pin connect $net
}

# ------------------------------------------------------------------
# Report with the clock tree stage's rule
# ------------------------------------------------------------------

read_tree_constraints {estimate_parasitics -placement}

set report [open $::env(CLOCK_REPORT) w]
set failures [report_clock_tree $report $skew_limit $port_register_gap $hold_margin]
close $report
if {[llength $failures]} {
    error "clock tree: [join $failures {; }]"
}

# ------------------------------------------------------------------
# place_checks.tcl  endpoint, macro and supply checks of the placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_db $build/5_place.odb
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set failures {}
set out [open $reports/5_checks.rpt w]

# ------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------

set setup_report $reports/5_checks_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $setup_report
set unconstrained 0
set report [open $setup_report]
foreach line [split [read $report] "\n"] {
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $line -> count]} {
        set unconstrained $count
    }
}
close $report
puts $out "unconstrained endpoints  $unconstrained"
if {$unconstrained} {
    lappend failures "$unconstrained unconstrained endpoints, listed in $setup_report"
}

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name stands [$inst getOrient]; only R0 and MY reach its pins"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        lassign $first name_a ax0 ay0 ax1 ay1
        lassign $second name_b bx0 by0 bx1 by1
        if {$name_a < $name_b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            lappend failures "macros $name_a and $name_b overlap"
        }
    }
}
puts $out "macros                   [llength $macros]"

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 20} {
                puts $out "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
puts $out "open supply pins         $open_pins"
if {$open_pins} {
    lappend failures "$open_pins supply pins are on no supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "$net grid: $message"
    }
}

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

foreach failure $failures {
    puts $out "FAIL $failure"
}
puts $out [expr {[llength $failures] ? "placement checks failed" : "placement checks passed"}]
close $out
if {[llength $failures]} {
    error "[llength $failures] placement checks failed: [lindex $failures 0]"
}

# ------------------------------------------------------------------
# pdn.tcl  taps, supply connections and the power grid
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings pdn.tcl]
read_grade_settings

read_db $build/1_floorplan.odb

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Strap positions
# ------------------------------------------------------------------

# Feed points follow the chip's pattern (settings/pdn.tcl): the VSS points
# lie at vss_feed_offset from the VDD points. Only release 3.0, which keeps
# its masks, names VSS points off the pattern (vss_feed_off_pattern).
if {[info exists vss_feed] || [info exists vss_feed_y]} {
    error "the settings place VSS feed points of their own; they follow from vdd_feed and the pattern"
}
if {[info exists vss_feed_off_pattern]} {
    lassign $vss_feed_off_pattern vss_feed vss_feed_y
    puts "feed points VSS: ($vss_feed, $vss_feed_y) off the chip's pattern"
} else {
    set vss_feed   [expr {$vdd_feed + [lindex $vss_feed_offset 0]}]
    set vss_feed_y [expr {$vdd_feed_y + [lindex $vss_feed_offset 1]}]
}

# M7 straps sit on the feed points: VSS every m7_pitch from vss_feed and VDD
# half a pitch away, so both 40 um feed grids land on a strap of their net.
# M6 straps of each net run through its feed rows in the same way.
set feed_gap [expr {fmod(fmod($vdd_feed - $vss_feed, $m7_pitch) + $m7_pitch, $m7_pitch)}]
if {fmod($feed_pitch, $m7_pitch) != 0 || $feed_gap != $m7_pitch / 2} {
    error "M7 pitch $m7_pitch does not put both feed grids on straps"
}
if {fmod($feed_pitch, $m6_vss_pitch) != 0 || fmod($feed_pitch, $m6_vdd_pitch) != 0} {
    error "M6 pitches $m6_vss_pitch and $m6_vdd_pitch do not put the feed rows on straps"
}
set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set first_vss [expr {$vss_feed - $m7_pitch * floor(($vss_feed - $core_x0 - $m7_width / 2) / $m7_pitch)}]
set m7_offset [expr {$first_vss - $core_x0}]

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_vss_pitch -nets VSS \
    -offset [expr {fmod($vss_feed_y - $core_y0, $m6_vss_pitch)}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_vdd_pitch -nets VDD \
    -offset [expr {fmod($vdd_feed_y - $core_y0, $m6_vdd_pitch)}]
foreach {net feed deltas} [list VSS $vss_feed_y $vss_row_straps VDD $vdd_feed_y $vdd_row_straps] {
    foreach delta $deltas {
        add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $feed_pitch -nets $net \
            -offset [expr {fmod($feed + $delta - $core_y0, $feed_pitch)}]
    }
}
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------

set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] \
    -voltage_domains CORE -halo $macro_halo -starts_with GROUND
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ------------------------------------------------------------------
# Checks, reports and database
# ------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

set core_box [list $core_x0 [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
set missed 0
foreach {net origin origin_y} [list VDD $vdd_feed $vdd_feed_y VSS $vss_feed $vss_feed_y] {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set points 0
    # Every point of the net's lattice, from its first place on the die
    set first_x [expr {$origin - $feed_pitch * floor($origin / $feed_pitch)}]
    set first_y [expr {$origin_y - $feed_pitch * floor($origin_y / $feed_pitch)}]
    for {set x $first_x} {$x < [lindex $core_box 2]} {set x [expr {$x + $feed_pitch}]} {
        for {set y $first_y} {$y < [lindex $core_box 3]} {set y [expr {$y + $feed_pitch}]} {
            if {$x <= [lindex $core_box 0] || $y <= [lindex $core_box 1]} {
                continue
            }
            incr points
            set px [ord::microns_to_dbu $x]
            set py [ord::microns_to_dbu $y]
            set hit 0
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
                    set hit 1
                    break
                }
            }
            if {!$hit} {
                puts "feed point $net ($x, $y) lies on no M7 strap of $net"
                incr missed
            }
        }
    }
    puts "feed points $net: $points inside the core"
}
if {$missed} {
    error "$missed feed points lie on no M7 strap of their net"
}

# The grid generator leaves out a strap that would overlap one of the other
# net, without an error. Every M6 strap that the settings ask for beside a
# feed row must be built, except those that a release's settings list as
# left out (row_straps_left_out, release 3.0's masks alone).
set core_top [ord::dbu_to_microns [$core yMax]]
set left_out {}
foreach {net feed deltas} [list VSS $vss_feed_y $vss_row_straps VDD $vdd_feed_y $vdd_row_straps] {
    set centres {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
                lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    set asked 0
    foreach delta $deltas {
        set offset [expr {fmod($feed + $delta - $core_y0, $feed_pitch)}]
        for {set y [expr {$core_y0 + $offset}]} {$y < $core_top} {set y [expr {$y + $feed_pitch}]} {
            incr asked
            if {[lsearch -exact $centres [ord::microns_to_dbu $y]] < 0} {
                lappend left_out [list $net [format %.2f $y]]
            }
        }
    }
    puts "row straps $net: $asked asked beside the feed rows"
}
set listed {}
if {[info exists row_straps_left_out]} {
    foreach {net y} $row_straps_left_out {
        lappend listed [list $net [format %.2f $y]]
    }
}
if {[lsort $left_out] ne [lsort $listed]} {
    error "row straps left out by the grid generator: [join $left_out {, }]; listed in the settings: [join $listed {, }]"
}
if {[llength $left_out]} {
    puts "row straps left out, as the settings list: [join $left_out {, }]"
}

write_db $build/2_pdn.odb
write_def $build/2_pdn.def

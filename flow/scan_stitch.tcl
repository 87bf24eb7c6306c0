# ------------------------------------------------------------------
# scan_stitch.tcl  scan chains stitched by flop location
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings scan.tcl]

read_db $build/4_global.odb

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Flops by clock gate
# ------------------------------------------------------------------

# The clock gate behind a flop, found through any buffers on its clock net,
# or "free" for a flop on the ungated clock
proc clock_group {inst} {
    global clock_gate_match
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return free
        }
        if {[string match $clock_gate_match [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            error "clock of [$inst getName] comes from [$driver getName], neither a buffer nor a clock gate"
        }
        set net [$input getNet]
    }
}

set groups [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match $scan_match [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend groups [clock_group $inst] \
        [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr flop_count
}
if {$flop_count < $chain_count} {
    error "$flop_count scan flops for $chain_count chains"
}

# ------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------

# The flops behind each clock gate follow one another in a chain, so that
# a shift hop between two gated branches, whose clocks share only the top
# of the tree, comes only where one group ends. Such hops needed hold
# buffers on most of them. The groups run west to east by their mean x. A
# group is walked as a serpentine of an even number of columns, so that it
# starts and ends at its south side. The column count minimises the column
# length plus the sideways steps within a column.
proc serpentine {flops} {
    set length [llength $flops]
    set flops [lsort -integer -index 1 $flops]
    set xs [lmap flop $flops {lindex $flop 1}]
    set ys [lmap flop $flops {lindex $flop 2}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set columns [expr {2 * max(1, round(sqrt($length * $width / (3.0 * $height)) / 2))}]
    set columns [expr {max(1, min($columns, 2 * ($length / 2)))}]

    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set from [expr {$column * $length / $columns}]
        set to [expr {($column + 1) * $length / $columns - 1}]
        set part [lsort -integer -index 2 [lrange $flops $from $to]]
        if {$column % 2} {
            set part [lreverse $part]
        }
        lappend order {*}[lmap flop $part {lindex $flop 0}]
    }
    return $order
}

set placed {}
dict for {group flops} $groups {
    set mean_x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / double([llength $flops])}]
    lappend placed [list $group $mean_x]
}
set sequence {}
foreach entry [lsort -real -index 1 $placed] {
    lappend sequence {*}[serpentine [dict get $groups [lindex $entry 0]]]
}

# The sequence is cut into chains of the same length to within one flop
set base [expr {$flop_count / $chain_count}]
set longer [expr {$flop_count % $chain_count}]
set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $longer ? 1 : 0)}]
    lappend chains [lrange $sequence $first [expr {$first + $length - 1}]]
    incr first $length
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------

proc output_net {block inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $pin connect $net
    }
    return $net
}

set tie_nets {}
set wire_length 0
set crossings 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
    set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "chain $chain has no $scan_in_port or $scan_out_port port"
    }
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
        $in_port connect $net
    }

    set previous ""
    foreach inst [lindex $chains $chain] {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [output_net $block $inst]
        if {$previous ne ""} {
            incr crossings [expr {[clock_group $inst] ne [clock_group $previous]}]
            set wire_length [expr {$wire_length + abs([lindex [$inst getLocation] 0] - [lindex [$previous getLocation] 0])
                                   + abs([lindex [$inst getLocation] 1] - [lindex [$previous getLocation] 1])}]
        }
        set previous $inst
    }

    # The RTL ties scan_out low, through the port buffer that the netlist
    # already has. The buffer now takes the chain end instead of the tie.
    set drivers {}
    foreach pin [[$out_port getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            lappend drivers [$pin getInst]
        }
    }
    if {[llength $drivers] != 1 || ![string match $port_buffer_match [[[lindex $drivers 0] getMaster] getName]]} {
        error "$scan_out_port\[$chain\] is not driven by one port buffer"
    }
    set buffer_input [[lindex $drivers 0] findITerm A]
    lappend tie_nets [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
}

# Ties left without a load go
set removed_ties 0
foreach net [lsort -unique $tie_nets] {
    set loads 0
    foreach pin [$net getITerms] {
        incr loads [$pin isInputSignal]
    }
    if {$loads || [llength [$net getBTerms]]} {
        continue
    }
    foreach pin [$net getITerms] {
        odb::dbInst_destroy [$pin getInst]
        incr removed_ties
    }
    odb::dbNet_destroy $net
}

# ------------------------------------------------------------------
# Chain plan and reports
# ------------------------------------------------------------------

# One line a chain: its index, its length and its flops from scan_in on
set plan [open $build/4_stitch_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    puts $plan "$chain [llength $order] [join [lmap inst $order {$inst getName}]]"
}
close $plan

set lengths [lmap order $chains {llength $order}]
set report [open $reports/4_stitch.rpt w]
puts $report "scan flops         $flop_count"
puts $report "chains             $chain_count"
puts $report "chain lengths      [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
puts $report "clock groups       [dict size $groups]"
puts $report "group crossings    $crossings"
puts $report "flop to flop wire  [format %.0f [ord::dbu_to_microns $wire_length]] um (Manhattan)"
puts $report "ties removed       $removed_ties"
close $report

# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------

write_db $build/4_stitch.odb
write_def $build/4_stitch.def

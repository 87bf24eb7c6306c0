# ------------------------------------------------------------------
# report.tcl  timing, clock tree and hold buffer reports, tree tuning
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clock sinks and arrivals
# ------------------------------------------------------------------

# Clock pins of the registers or of the macros. A spare flop whose clock
# is still tied to a tie cell is no sink.
proc clock_sinks {kind} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {[[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock] != ($kind eq "macros")} {
            continue
        }
        if {[string match spare_* [get_full_name [$pin instance]]] && [clock_tied $pin]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

# A cell whose output drives macro clock pins alone, such as the clock
# gate that a macro's chip enable opens, stands for its macros on the
# clock net
proc macro_gate {inst} {
    if {[[$inst getMaster] isBlock]} {
        return 0
    }
    set loads 0
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
            continue
        }
        foreach load [[$pin getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            if {![[[$load getInst] getMaster] isBlock]} {
                return 0
            }
            incr loads
        }
    }
    expr {$loads > 0}
}

# Timing pins with each macro gate's clock pin replaced by the clock pins
# of the macros behind it
proc behind_macro_gates {pins} {
    set found {}
    foreach pin $pins {
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL" || ![macro_gate $inst]} {
            lappend found $pin
            continue
        }
        foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
            lappend found {*}[get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        }
    }
    return $found
}

proc clock_tied {pin} {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {[string match TIE* [get_property [$driver instance] ref_name]]} {
            return 1
        }
    }
    return 0
}

# Early and late rising arrival at each pin, by full pin name
proc sink_arrivals {pins corner} {
    set clock [get_name [lindex [all_clocks] 0]]
    set arrivals [dict create]
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            dict set arrivals [get_full_name $pin] [list $early $late]
        }
    }
    return $arrivals
}

# Mean of the midpoints between early and late
proc mean_arrival {arrivals} {
    if {![dict size $arrivals]} {
        error "no clock arrivals to average"
    }
    set sum 0.0
    dict for {pin times} $arrivals {
        set sum [expr {$sum + ([lindex $times 0] + [lindex $times 1]) / 2}]
    }
    return [expr {$sum / [dict size $arrivals]}]
}

# Mean register arrival by corner
proc register_mean {} {
    set mean [dict create]
    set pins [clock_sinks registers]
    foreach corner {slow fast} {
        dict set mean $corner [mean_arrival [sink_arrivals $pins $corner]]
    }
    return $mean
}

# Registers on a path from an input or to an output, by instance name
proc port_registers {} {
    set names [dict create]
    foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
        if {[get_property $pin is_port]} {
            continue
        }
        dict set names [get_full_name [$pin instance]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        if {[get_property $pin is_port]} {
            continue
        }
        dict set names [get_full_name [$pin instance]] 1
    }
    return $names
}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Least hold slack at the data inputs of each macro, by instance name
proc macro_input_hold {macros corner} {
    set pins {}
    foreach clock_pin $macros {
        foreach pin [get_pins -of_objects [$clock_pin instance] -filter "direction == input"] {
            if {![sta::is_clock $pin]} {
                lappend pins $pin
            }
        }
    }
    set slacks [dict create]
    foreach end [find_timing_paths -to $pins -path_delay min -scenes $corner -group_path_count 100000 \
                     -endpoint_path_count 1] {
        set name [get_full_name [[get_property $end endpoint] instance]]
        set slack [get_property $end slack]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
    return $slacks
}

# Skew is the latest late arrival less the earliest early one over every
# sink, macros included, so the derates count in it. A macro must clock
# before the mean register arrival. Where a hold margin is given, one may
# clock later by as much as the hold slack at its inputs exceeds that
# margin, since up to there hold repair adds no buffer in front of it.
# The report returns its failures.
proc report_clock_tree {channel skew_limit gap_limit {hold_margin ""}} {
    set registers [clock_sinks registers]
    set macros [clock_sinks macros]
    set on_ports [port_registers]
    set failures {}
    foreach corner {slow fast} {
        set register_times [sink_arrivals $registers $corner]
        set macro_times [sink_arrivals $macros $corner]
        if {[dict size $register_times] != [llength $registers] || [dict size $macro_times] != [llength $macros]} {
            set missing [expr {[llength $registers] + [llength $macros] - [dict size $register_times] - [dict size $macro_times]}]
            puts $channel "FAIL $corner $missing sinks have no clock arrival"
            lappend failures "$corner $missing sinks have no clock arrival"
        }
        set mean [mean_arrival $register_times]
        set earliest 1e9
        set latest -1e9
        set low 1e9
        set high -1e9
        dict for {pin times} [dict merge $register_times $macro_times] {
            lassign $times early late
            set middle [expr {($early + $late) / 2}]
            set earliest [expr {min($earliest, $early)}]
            set latest [expr {max($latest, $late)}]
            set low [expr {min($low, $middle)}]
            set high [expr {max($high, $middle)}]
        }
        set register_low 1e9
        set register_high -1e9
        dict for {pin times} $register_times {
            set middle [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
            set register_low [expr {min($register_low, $middle)}]
            set register_high [expr {max($register_high, $middle)}]
        }
        set worst_gap 0
        set worst_register ""
        dict for {pin times} $register_times {
            if {![dict exists $on_ports [string range $pin 0 [string last / $pin]-1]]} {
                continue
            }
            set gap [expr {abs(([lindex $times 0] + [lindex $times 1]) / 2 - $mean)}]
            if {$gap > $worst_gap} {
                set worst_gap $gap
                set worst_register $pin
            }
        }
        set skew [expr {$latest - $earliest}]
        puts $channel [format "%-5s mean register arrival   %7.1f ps (%d registers)" $corner $mean [dict size $register_times]]
        puts $channel [format "%-5s register spread         %7.1f ps (midpoints, %.1f to %.1f)" $corner \
            [expr {$register_high - $register_low}] $register_low $register_high]
        puts $channel [format "%-5s sink spread             %7.1f ps (midpoints, macros too, %.1f to %.1f)" $corner \
            [expr {$high - $low}] $low $high]
        puts $channel [format "%-5s skew with derates       %7.1f ps (limit %.1f)" $corner $skew $skew_limit]
        puts $channel [format "%-5s port registers off mean %7.1f ps (limit %.1f, %d registers, worst %s)" \
            $corner $worst_gap $gap_limit [dict size $on_ports] $worst_register]
        set offsets [dict create]
        set macro_low 1e9
        set macro_high -1e9
        set latest ""
        dict for {pin times} $macro_times {
            set offset [expr {([lindex $times 0] + [lindex $times 1]) / 2 - $mean}]
            dict set offsets $pin $offset
            set macro_low [expr {min($macro_low, $offset)}]
            if {$offset > $macro_high} {
                set macro_high $offset
                set latest $pin
            }
        }

        # Lateness each macro may have
        set allowed [dict map {pin offset} $offsets {expr {0.0}}]
        set rule "limit 0.0 ps"
        if {$hold_margin ne ""} {
            set hold [macro_input_hold $macros $corner]
            dict for {pin offset} $offsets {
                set name [string range $pin 0 [string last / $pin]-1]
                set slack [expr {[dict exists $hold $name] ? [dict get $hold $name] : 0.0}]
                dict set allowed $pin [expr {max(0.0, $offset + $slack - $hold_margin)}]
            }
            set rule [format "limit %.1f ps for the latest, from the hold slack at its inputs" [dict get $allowed $latest]]
        }
        puts $channel [format "%-5s macros against mean     %7.1f to %.1f ps (%s)" $corner $macro_low $macro_high $rule]

        set found {}
        if {$skew > $skew_limit} {
            lappend found [format "%s skew %.1f ps over %.1f ps" $corner $skew $skew_limit]
        }
        if {$worst_gap > $gap_limit} {
            lappend found [format "%s port register %s %.1f ps off the mean" $corner $worst_register $worst_gap]
        }
        dict for {pin offset} $offsets {
            if {$offset > [dict get $allowed $pin]} {
                lappend found [format "%s macro clock %s arrives %.1f ps after the mean register arrival, over the %.1f ps allowed" \
                    $corner $pin $offset [dict get $allowed $pin]]
            }
        }
        foreach failure $found {
            puts $channel "FAIL $failure"
        }
        lappend failures {*}$found
    }
    return $failures
}

# ------------------------------------------------------------------
# Clock tree tuning
# ------------------------------------------------------------------

# Sizes that the tuning steps through, smallest first
set buffer_ladder {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set gate_ladder {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}

# Slow-corner midpoint of each register against their mean
proc register_offsets {} {
    set times [sink_arrivals [clock_sinks registers] slow]
    set mean [mean_arrival $times]
    set offsets [dict create]
    dict for {pin pair} $times {
        dict set offsets $pin [expr {([lindex $pair 0] + [lindex $pair 1]) / 2 - $mean}]
    }
    return $offsets
}

proc extreme_register {offsets side} {
    set found ""
    dict for {pin value} $offsets {
        if {$found eq "" || ($side eq "late" ? $value > $best : $value < $best)} {
            set found $pin
            set best $value
        }
    }
    return [list $found $best]
}

proc register_spread {offsets} {
    expr {[lindex [extreme_register $offsets late] 1] - [lindex [extreme_register $offsets early] 1]}
}

# Spread with a share of the distance between the means of the latest and
# the earliest registers, so that a move of one of several clusters at an
# extreme counts too
proc register_tails {offsets count} {
    set sorted [lsort -real [dict values $offsets]]
    set early [tcl::mathop::+ {*}[lrange $sorted 0 $count-1]]
    set late [tcl::mathop::+ {*}[lrange $sorted end-[expr {$count - 1}] end]]
    expr {[lindex $sorted end] - [lindex $sorted 0] + 0.25 * ($late - $early) / $count}
}

# Buffers and clock gates on the clock path of a register pin, the
# register's first, below the root buffer of the tree, which times every
# register alike
proc clock_path_cells {block pin_name} {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 $slash-1]]
    set net [[$inst findITerm [string range $pin_name $slash+1 end]] getNet]
    set found {}
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
        set above [net_driver $net]
        if {$above eq "" || [string match clock_root* [$above getName]]} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[lsearch $::buffer_ladder $master] >= 0 || [lsearch $::gate_ladder $master] >= 0} {
            lappend found $driver
        }
    }
    return $found
}

# A cell with a pin on a trunk net, one with a non-default rule and several
# loads, is left as it is after routing, because a trunk routed again can
# take another shape
proc on_trunk {cell} {
    foreach pin [$cell getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL" && [llength [$net getITerms]] > 2} {
            return 1
        }
    }
    return 0
}

# Arrival of a macro feed group against the mean register arrival, by corner
proc feed_offsets {index mean} {
    set pins [behind_macro_gates [get_pins -of_objects [get_nets macro_clock_$index] -filter "direction == input"]]
    set offsets [dict create]
    foreach corner {slow fast} {
        dict set offsets $corner [expr {[mean_arrival [sink_arrivals $pins $corner]] - [dict get $mean $corner]}]
    }
    return $offsets
}

# Latest macro of a feed group against the mean register arrival, by corner
proc feed_latest {index mean} {
    set pins [behind_macro_gates [get_pins -of_objects [get_nets macro_clock_$index] -filter "direction == input"]]
    set latest [dict create]
    foreach corner {slow fast} {
        set midpoints [lmap times [dict values [sink_arrivals $pins $corner]] {
            expr {([lindex $times 0] + [lindex $times 1]) / 2}}]
        dict set latest $corner [expr {[tcl::mathfunc::max {*}$midpoints] - [dict get $mean $corner]}]
    }
    return $latest
}

# Score of a feed group, highest for the latest group whose latest macro
# stays the guard before the mean at both corners, and below -1000 for a
# late one
proc feed_score {index mean guard} {
    set latest [feed_latest $index $mean]
    set slow [dict get $latest slow]
    set fast [dict get $latest fast]
    set score [expr {max($slow, $fast) > -$guard ? -1000 - max($slow, $fast) : $slow}]
    return [list $score $slow $fast]
}

# Head stage of a macro feed, the one on the clock pin's net
proc feed_head {clock_net index} {
    foreach pin [$clock_net getITerms] {
        if {[string match "macro_feed_${index}_*" [[$pin getInst] getName]]} {
            return [$pin getInst]
        }
    }
    error "no head stage of macro feed $index on [$clock_net getName]"
}

# Stages of a macro feed from its head to the feed buffer beside the gates
proc feed_stages {clock_net index} {
    set found {}
    set stage [feed_head $clock_net $index]
    while {1} {
        lappend found $stage
        set loads [lsearch -all -inline -not [[[$stage findITerm Y] getNet] getITerms] [$stage findITerm Y]]
        if {[llength $loads] != 1 || ![string match macro_feed_* [[[lindex $loads 0] getInst] getName]]} {
            break
        }
        set stage [[lindex $loads 0] getInst]
    }
    return $found
}

# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

proc report_timing_summary {path} {
    set out [open $path w]
    foreach corner {slow fast} {
        foreach {side name} {max setup min hold} {
            set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
            set slack [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
            set negative 0.0
            set failing 0
            foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                             -endpoint_path_count 1 -slack_max 0] {
                set negative [expr {$negative + [get_property $end slack]}]
                incr failing
            }
            puts $out [format "%-5s %-5s worst slack %8s ps  total negative %9.1f ps  failing endpoints %d" \
                $corner $name $slack $negative $failing]
        }
    }
    close $out
    foreach {side corner} {max slow min fast} {
        report_checks -path_delay $side -scenes $corner -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap input_pin fanout} -digits 1 >> $path
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $path
}

# ------------------------------------------------------------------
# Hold buffers at the macros
# ------------------------------------------------------------------

# Instance that drives a net, or "" where no cell output drives it
proc net_driver {net} {
    set driver ""
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        }
    }
    return $driver
}

# Buffers that hold repair added in front of each macro input pin, counted
# back along the chain of buffers to the first other cell.
proc report_macro_hold {path before} {
    set block [ord::get_db_block]
    set counts {}
    set out [open $path w]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] eq "CLOCK"} {
                continue
            }
            set added 0
            set net [$pin getNet]
            while {$net ne "NULL"} {
                set driver [net_driver $net]
                if {$driver eq ""} {
                    break
                }
                set cell [lindex [get_lib_cells -quiet */[[$driver getMaster] getName]] 0]
                if {$cell eq "" || ![$cell is_buffer]} {
                    break
                }
                if {![dict exists $before [$driver getName]]} {
                    incr added
                }
                set net [[$driver findITerm A] getNet]
            }
            dict incr counts $added
            puts $out [format "%-60s %d" "[$inst getName]/[[$pin getMTerm] getName]" $added]
        }
    }
    close $out
    set pins 0
    set total 0
    set most 0
    foreach {added count} $counts {
        incr pins $count
        incr total [expr {$added * $count}]
        set most [expr {max($most, $added)}]
    }
    set summary [format "macro input pins %d, hold buffers %d, %.2f a pin, at most %d" $pins $total \
        [expr {$pins ? double($total) / $pins : 0}] $most]
    set text [read [set file [open $path]]]
    close $file
    set out [open $path w]
    puts $out $summary
    puts $out "pins by buffer count: [lsort -integer -stride 2 $counts]\n"
    puts -nonewline $out $text
    close $out
    return $summary
}

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

# Taps and fill have no function, so the netlist leaves them out. The
# second netlist also carries the supply pins.
proc write_routed_netlists {stem} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set type [$master getType]
            if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $stem.v
    write_verilog -include_pwr_gnd -remove_cells $physical ${stem}_power.v
}

# Parasitics extracted from the routed wires, then the timing, clock tree
# and area reports that every routed stage writes
proc report_extracted {spef prefix} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    report_timing_summary ${prefix}_timing.rpt
    set report [open ${prefix}_clock_tree.rpt w]
    report_clock_tree $report $::skew_limit $::port_register_gap
    close $report
    report_design_area > ${prefix}_area.rpt
}

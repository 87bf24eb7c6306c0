# ------------------------------------------------------------------
# handoff_sdc.tcl  stand-alone constraints of one mode and corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] handoff_ports.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set constraints $::env(HANDOFF_CONSTRAINTS)
set database $::env(LAYOUT_DIR)/final.odb
set out $::env(HANDOFF_OUT)
set guard $::env(HANDOFF_GUARD)
if {![string is double -strict $guard] || $guard < 0} {
    error "the port delay guard '$guard' is not a time of 0 or more"
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Only this corner's cell libraries are read, and the first library read
# sets the units, so the macros come last
foreach lib [concat $::env(HANDOFF_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $database
read_spef -name $corner $::env(HANDOFF_SPEF)

proc add_scene {timing} {
    global corner
    set_mode $timing
    define_scene ${timing}_$corner -mode $timing -spef $corner \
        -liberty [concat $::env(HANDOFF_LIBS) $::env(MACRO_LIBS)]
}

# ------------------------------------------------------------------
# Committed constraints behind the built tree
# ------------------------------------------------------------------

# With one corner loaded, the SDC procedure takes the register nearest the mean
# arrival at this corner as the reference pin, as sign-off does. A pin
# taken for several corners at once is some other corner's register, and
# reads some port slacks kinder than sign-off.
add_scene committed
set ::clock_tree_built 1
read_sdc -mode committed $constraints
set_propagated_clock [all_clocks]

set raw $::env(HANDOFF_WORK)/${mode}_${corner}_written.sdc
write_sdc -mode committed -digits 4 $raw

with_output_to_variable units {report_units}
if {![regexp {time\s+1(\S+)} $units -> time_unit] || ![regexp {capacitance\s+1(\S+)} $units -> load_unit]} {
    error "no time or capacitance unit in the report of units"
}

# ------------------------------------------------------------------
# Regrouping of the written constraints
# ------------------------------------------------------------------

# write_sdc gives one command per port. Ports with the same settings are
# gathered into one command, whole buses as NAME[*], and each command goes
# into the section of its kind. A command of another kind stops the run,
# because an exception would lose its written reason here.
set sections {
    Clocks          {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                     set_clock_transition set_propagated_clock}
    Mode            {set_case_analysis}
    "On-chip variation" {set_timing_derate}
    "Port environment"  {set_driving_cell set_load set_input_transition}
    "Port delays"   {set_input_delay set_output_delay}
}

set bus_width [dict create]
foreach port [get_ports *] {
    if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} {
        dict incr bus_width $bus
    }
}

proc trim_number {word} {
    if {[regexp {^-?\d+\.\d+$} $word]} {
        set word [string trimright [string trimright $word 0] .]
    }
    return $word
}

# A max delay moves later and a min delay earlier by the guard. A delay
# without -max or -min is written as one of each.
proc guarded {line} {
    global guard
    set words [split $line]
    set both [expr {"-max" ni $words && "-min" ni $words}]
    set moved {}
    foreach {flag sign} {-max 1 -min -1} {
        if {$flag in $words || $both} {
            set delay [trim_number [format %.4f [expr {[lindex $words 1] + $sign * $guard}]]]
            set changed [lreplace $words 1 1 $delay]
            if {$both} {
                set changed [linsert $changed 2 $flag]
            }
            lappend moved [join $changed]
        }
    }
    return $moved
}

proc port_list {ports} {
    global bus_width
    set bits [dict create]
    foreach port $ports {
        if {[regexp {^(.+)\[\d+\]$} $port -> bus]} {
            dict lappend bits $bus $port
        }
    }
    set names {}
    foreach port $ports {
        if {[regexp {^(.+)\[\d+\]$} $port -> bus] && [llength [dict get $bits $bus]] == [dict get $bus_width $bus]} {
            if {[lsearch -exact $names "$bus\[*\]"] < 0} {
                lappend names "$bus\[*\]"
            }
        } else {
            lappend names $port
        }
    }
    return $names
}

set groups [dict create]
set design ""
set file [open $raw r]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[regexp {^current_design\s+(\S+)$} $line -> design]} {
        continue
    }
    set command [lindex [split $line] 0]
    set ports {}
    if {[regexp {^(.*?)\s*\[get_ports \{([^\}]*)\}\]$} $line -> line ports]} {
        set ports [split [string trim $ports]]
    }
    regsub {\s-library\s+\S+} $line "" line
    set line [join [lmap word [split $line] {trim_number $word}]]

    # A derate without a kind covers cell and net delays, so it is written
    # as one of each
    set variants [list $line]
    if {$command eq "set_timing_derate" && ![regexp -- {-cell_delay|-net_delay|-cell_check} $line]} {
        set variants [list "$line -cell_delay" "$line -net_delay"]
    }
    if {$command in {set_input_delay set_output_delay}} {
        set variants [guarded $line]
    }
    foreach variant $variants {
        dict lappend groups $command $variant $ports
    }
}
close $file

set known [concat {*}[dict values $sections]]
set unknown {}
foreach command [dict keys $groups] {
    if {$command ni $known} {
        lappend unknown $command
    }
}
if {[llength $unknown]} {
    error "the written constraints hold [join $unknown {, }], which has no section here"
}
if {$design eq ""} {
    error "$raw names no design"
}

# ------------------------------------------------------------------
# Clock arrival figures
# ------------------------------------------------------------------

proc pin_arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
    if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at $pin in $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

set references [dict create]
dict for {command entries} $groups {
    foreach {line ports} $entries {
        if {[regexp {\-clock \[get_clocks \{([^\}]*)\}\].*\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> clock pin]} {
            dict lappend references $clock $pin
        }
    }
}

set arrival_table {}
set reference_pins {}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set pins [lsort -unique [expr {[dict exists $references $clock] ? [dict get $references $clock] : {}}]]
    if {[llength $pins] != 1} {
        error "$clock has [llength $pins] reference pins, not one"
    }
    set pin [lindex $pins 0]
    set mean [mean_clock_arrival $clock committed_$corner]
    set at [pin_arrival $pin $clock committed_$corner]
    lappend arrival_table [format "#   %-10s %12.1f %s %11.1f %s" $clock $mean $time_unit $at $time_unit]
    lappend reference_pins "#   Reference pin of $clock: $pin"
}

# ------------------------------------------------------------------
# Stand-alone file
# ------------------------------------------------------------------

proc wrapped {command ports} {
    set parts [list [regsub {\s+-reference_pin\s.*$} $command ""]]
    if {[regexp {\-reference_pin\s.*$} $command reference]} {
        lappend parts $reference
    }
    set text [lindex $parts 0]
    set width [string length $text]
    foreach part [lrange $parts 1 end] {
        append text " \\\n    $part"
        set width [expr {4 + [string length $part]}]
    }
    if {![llength $ports]} {
        return $text
    }
    set names [lsort -dictionary [port_list $ports]]
    if {$width + 12 + [string length [join $names]] > 100} {
        append text " \\\n    \[get_ports \{"
        set width 16
    } else {
        append text " \[get_ports \{"
        incr width 13
    }
    set first 1
    foreach name $names {
        if {!$first && $width + [string length $name] > 96} {
            append text " \\\n        "
            set width 8
        } elseif {!$first} {
            append text " "
            incr width
        }
        append text $name
        incr width [string length $name]
        set first 0
    }
    return "$text\}\]"
}

proc ruled {title} {
    set rule "# [string repeat - 66]"
    return "$rule\n# $title\n$rule\n"
}

set name [file tail $out]
set database_hash [lindex [exec sha256sum $database] 0]
set text [ruled "$name  $mode mode constraints of $design at $corner"]
append text "\n# Generated by flow/handoff_sdc.tcl from $constraints and the final\n"
append text "# database $database, with the clock tree built, when make handoff\n"
append text "# ran. Any edit is lost when it runs again.\n"
append text "# Database sha256 $database_hash\n\n"
append text "# Times are in $time_unit and loads in $load_unit.\n\n"
append text "# This file serves the $corner corner alone. Port delays count from the\n"
append text "# clock arrival at the reference pin, the register clock pin nearest the\n"
append text "# mean register arrival at $corner, which the committed constraints take\n"
append text "# with this corner loaded alone, as sign-off does. The arrivals from the\n"
append text "# clock port at $corner, midway between early and late:\n#\n"
append text [format "#   %-10s %15s %14s\n" clock "mean arrival" "reference pin"]
append text "[join $arrival_table \n]\n#\n[join $reference_pins \n]\n\n"
set guard_time "[trim_number $guard] $time_unit"
append text "# Every max port delay is $guard_time longer and every min port delay $guard_time\n"
append text "# shorter than in the committed constraints. The guard covers a timer\n"
append text "# that takes another register near the mean as the reference, so that\n"
append text "# no port slack here reads kinder than sign-off's.\n\n"
append text "current_design $design\n"

dict for {title commands} $sections {
    set lines {}
    foreach command $commands {
        if {![dict exists $groups $command]} {
            continue
        }
        set gathered [dict create]
        foreach {line ports} [dict get $groups $command] {
            dict lappend gathered $line {*}$ports
        }
        set order [lsort -command {apply {{a b} {
            set rank {-max 0 -min 1}
            set key_a [expr {[regexp -- {-(max|min)\M} $a flag_a] ? [dict get $rank $flag_a] : 2}]
            set key_b [expr {[regexp -- {-(max|min)\M} $b flag_b] ? [dict get $rank $flag_b] : 2}]
            expr {$key_a != $key_b ? $key_a - $key_b : [string compare $a $b]}
        }}} [dict keys $gathered]]
        foreach line $order {
            lappend lines [wrapped $line [dict get $gathered $line]]
        }
    }
    if {[llength $lines]} {
        append text "\n[ruled $title]\n[join $lines \n]\n"
    }
}

set file [open $out w]
puts -nonewline $file $text
close $file
puts "wrote $out"

# ------------------------------------------------------------------
# Port slacks of both files
# ------------------------------------------------------------------

# The committed figures are kept for the hand-off check, which holds the
# file to them less the guard as the check's own timer reads it. Here
# every port must read exactly the guard below them.
add_scene handoff
read_sdc -mode handoff $out

set committed [port_slacks committed_$corner]
set handed [port_slacks handoff_$corner]
write_port_slacks $::env(HANDOFF_FIGURES) $committed \
    "# Port slacks of $constraints at $corner, this corner loaded alone\n# Database sha256 $database_hash"

set unmatched {}
foreach key [lsort -unique [concat [dict keys $committed] [dict keys $handed]]] {
    if {![dict exists $committed $key] || ![dict exists $handed $key]} {
        lappend unmatched [join $key]
    }
}
if {[llength $unmatched]} {
    error "ports timed by one file and not by the other: [join [lrange $unmatched 0 5] {, }]"
}

set report [open $::env(HANDOFF_REPORT) w]
set heading [format "%-6s %-6s %-8s %10s %12s %8s %12s" corner check ports committed stand-alone guard "largest miss"]
puts $report $heading
puts $heading
set largest 0.0
foreach check {setup hold} {
    foreach direction {input output} {
        set pairs {}
        dict for {key before} $committed {
            lassign $key port kind test
            if {$kind eq $direction && $test eq $check} {
                lappend pairs [list $before [dict get $handed $key]]
            }
        }
        if {![llength $pairs]} {
            error "no $check path from or to the ${direction}s at $corner"
        }
        set before [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 0}]]
        set after [tcl::mathfunc::min {*}[lmap pair $pairs {lindex $pair 1}]]
        set miss [tcl::mathfunc::max {*}[lmap pair $pairs {
            expr {abs([lindex $pair 1] - [lindex $pair 0] + $guard)}
        }]]
        set largest [expr {max($largest, $miss)}]
        set line [format "%-6s %-6s %-8s %10.3f %12.3f %8.3f %12.3f" $corner $check ${direction}s $before $after \
                      $guard $miss]
        puts $report $line
        puts $line
    }
}
close $report

if {$largest > 0.001} {
    error "$out reads a port slack [format %.3f $largest] $time_unit off that of $constraints less the guard"
}

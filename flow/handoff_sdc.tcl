# ------------------------------------------------------------------
# handoff_sdc.tcl  stand-alone constraints of one mode
# ------------------------------------------------------------------

set mode $::env(HANDOFF_MODE)
set constraints $::env(HANDOFF_CONSTRAINTS)
set database $::env(LAYOUT_DIR)/final.odb
set corners $::env(HANDOFF_CORNERS)
set out $::env(HANDOFF_OUT)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# The first library read sets the units, so the macros come last
foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBS_$corner) {
        read_liberty $lib
    }
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $database

foreach corner $corners {
    read_spef -name $corner $::env(HANDOFF_SPEF_$corner)
}

proc define_scenes {timing} {
    global corners
    set_mode $timing
    foreach corner $corners {
        define_scene ${timing}_$corner -mode $timing -spef $corner \
            -liberty [concat $::env(HANDOFF_LIBS_$corner) $::env(MACRO_LIBS)]
    }
}

# ------------------------------------------------------------------
# Committed constraints behind the built tree
# ------------------------------------------------------------------

# With the three corners loaded, the helper takes the register that is
# nearest the mean arrival at all of them as the reference pin. Sign-off
# loads one corner a session and may take another register near the mean.
define_scenes committed
set ::clock_tree_built 1
read_sdc -mode committed $constraints
set_propagated_clock [all_clocks]

set raw $::env(HANDOFF_WORK)/${mode}_written.sdc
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
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set pins [lsort -unique [expr {[dict exists $references $clock] ? [dict get $references $clock] : {}}]]
    if {[llength $pins] != 1} {
        error "$clock has [llength $pins] reference pins, not one"
    }
    set pin [lindex $pins 0]
    foreach corner $corners {
        set mean [mean_clock_arrival $clock committed_$corner]
        set at [pin_arrival $pin $clock committed_$corner]
        lappend arrival_table [format "#   %-10s %-8s %12.1f %s %11.1f %s" $clock $corner $mean $time_unit $at $time_unit]
    }
    lappend arrival_table "#" "#   Reference pin of $clock: $pin"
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
set text [ruled "$name  $mode mode constraints of $design, stand-alone"]
append text "\n# Generated by flow/handoff_sdc.tcl from $constraints and the final\n"
append text "# database $database, with the clock tree built, when make handoff\n"
append text "# ran. Any edit is lost when it runs again.\n"
append text "# Database sha256 $database_hash\n\n"
append text "# Times are in $time_unit and loads in $load_unit.\n\n"
append text "# Port delays count from the clock arrival at the reference pin, the\n"
append text "# register clock pin that is nearest the mean register arrival at every\n"
append text "# corner. The arrivals from the clock port, midway between early and late:\n#\n"
append text [format "#   %-10s %-8s %15s %14s\n" clock corner "mean arrival" "reference pin"]
append text "[join $arrival_table \n]\n\n"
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

define_scenes handoff
read_sdc -mode handoff $out

proc port_slack {scene side way port} {
    with_output_to_variable text {report_checks -scenes $scene $way $port -path_delay $side \
                                      -format end -group_path_count 1 -digits 3}
    set slacks {}
    foreach {- slack} [regexp -all -inline {(-?[\d.]+) \((?:MET|VIOLATED)\)} $text] {
        lappend slacks $slack
    }
    if {![llength $slacks]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$slacks]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend inputs $port
    }
}

set report [open $::env(HANDOFF_REPORT) w]
set heading [format "%-6s %-6s %-8s %10s %12s %14s" corner check ports committed stand-alone "largest change"]
puts $report $heading
puts $heading
set largest 0.0
set unmatched {}
foreach corner $corners {
    foreach side {max min} {
        foreach {direction way ports} [list inputs -from $inputs outputs -to [all_outputs]] {
            set worst {}
            set change 0.0
            foreach port $ports {
                set before [port_slack committed_$corner $side $way $port]
                set after [port_slack handoff_$corner $side $way $port]
                if {$before eq "" || $after eq ""} {
                    if {$before ne $after} {
                        lappend unmatched "[get_full_name $port] $corner $side"
                    }
                    continue
                }
                lappend worst [list $before $after]
                set change [expr {max($change, abs($after - $before))}]
            }
            if {![llength $worst]} {
                error "no path from or to the $direction in $corner"
            }
            set before [tcl::mathfunc::min {*}[lmap pair $worst {lindex $pair 0}]]
            set after [tcl::mathfunc::min {*}[lmap pair $worst {lindex $pair 1}]]
            set largest [expr {max($largest, $change)}]
            set line [format "%-6s %-6s %-8s %10.3f %12.3f %14.3f" $corner [dict get {max setup min hold} $side] \
                          $direction $before $after $change]
            puts $report $line
            puts $line
        }
    }
}
close $report

if {[llength $unmatched]} {
    error "ports timed by one file and not by the other: [join [lrange $unmatched 0 5] {, }]"
}
if {$largest > 0.001} {
    error "$out changes a port slack by [format %.3f $largest] $time_unit against $constraints"
}

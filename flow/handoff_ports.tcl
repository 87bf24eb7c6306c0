# ------------------------------------------------------------------
# handoff_ports.tcl  port slacks of one scene
# ------------------------------------------------------------------

# Worst slack of the paths from or to one port, empty if none is timed
proc port_slack {scene side way port} {
    with_output_to_variable text [list report_checks -scenes $scene $way $port -path_delay $side \
                                      -format end -group_path_count 1 -digits 3]
    set slacks {}
    foreach {- slack} [regexp -all -inline {(-?[\d.]+) \((?:MET|VIOLATED)\)} $text] {
        lappend slacks $slack
    }
    if {![llength $slacks]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$slacks]
}

# {port direction check} to slack for every timed port but the clock pins
proc port_slacks {scene} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set slacks [dict create]
    foreach {direction way ports} [list input -from [all_inputs] output -to [all_outputs]] {
        foreach port $ports {
            set name [get_full_name $port]
            if {$name in $clock_ports} {
                continue
            }
            foreach {side check} {max setup min hold} {
                set slack [port_slack $scene $side $way $port]
                if {$slack ne ""} {
                    dict set slacks [list $name $direction $check] $slack
                }
            }
        }
    }
    return $slacks
}

proc write_port_slacks {path slacks heading} {
    set file [open $path w]
    puts $file $heading
    puts $file "# port\tdirection\tcheck\tslack"
    dict for {key slack} $slacks {
        puts $file "[join $key \t]\t[format %.3f $slack]"
    }
    close $file
}

# ------------------------------------------------------------------
# handoff_guard.tcl  port slacks of one constraint file, second timer
# ------------------------------------------------------------------

# Runs in OpenROAD, whose timer the sign-off command also uses, on the
# final DEF and the hand-off parasitics of one corner. With the committed
# constraints the mean-arrival procedure takes this timer's own reference
# register, as it would in any other timer.

set corner $::env(HANDOFF_CORNER)
set timed $::env(HANDOFF_TIMED)
set out $::env(HANDOFF_SLACKS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Only this corner's cell libraries are read, macros last
set libraries [concat $::env(HANDOFF_LIBS) $::env(MACRO_LIBS)]
foreach lib $libraries {
    read_liberty $lib
}
read_def $::env(LAYOUT_DIR)/final.def
read_spef -name $corner $::env(HANDOFF_SPEF)

# One scene alone, because a port's slack property is the worst over
# every scene loaded
set_mode timed
define_scene timed_$corner -mode timed -spef $corner -liberty $libraries
set ::clock_tree_built 1
read_sdc -mode timed $timed
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
# Reference register
# ------------------------------------------------------------------

# The committed constraints leave the register that the procedure took,
# a stand-alone file names its own in the header
set references {}
if {[array exists ::clock_arrival::chosen]} {
    foreach key [array names ::clock_arrival::chosen] {
        lappend references [split $key ,]
    }
} else {
    set file [open $timed r]
    set text [read $file]
    close $file
    foreach {- clock pin} [regexp -all -inline -line {^#\s+Reference pin of (\S+): (\S+)$} $text] {
        lappend references [list $clock $pin]
    }
}
if {[llength $references] != 1} {
    error "$timed has [llength $references] reference pins, not one"
}
lassign [lindex $references 0] clock pin

with_output_to_variable text [list report_arrival -scene timed_$corner -digits 3 \
                                  [get_pins [string map {[ \\[ ] \\]} $pin]]]
if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $pin"
}

# ------------------------------------------------------------------
# Port slacks
# ------------------------------------------------------------------

set clock_ports {}
foreach source [get_property [get_clocks $clock] sources] {
    lappend clock_ports [get_full_name $source]
}

set file [open $out.new w]
puts $file "# Port slacks of $timed at $corner in the second timer, this corner loaded alone"
puts $file "# Database sha256 [lindex [exec sha256sum $::env(LAYOUT_DIR)/final.def] 0] (final DEF)"
puts $file "# Reference pin of $clock: $pin early $early late $late"
puts $file "# port\tdirection\tcheck\tslack"
set count 0
set held {}
foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
    foreach port $ports {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }

        # A port held by case analysis reports no path, though its slack
        # property still gives a figure
        if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
            lappend held $name
            continue
        }
        foreach {property check} {slack_max setup slack_min hold} {
            set slack [get_property $port $property]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                puts $file "$name\t$direction\t$check\t[format %.3f $slack]"
                incr count
            }
        }
    }
}
puts $file "# Held by case analysis and left out: [join $held {, }]"
close $file
if {!$count} {
    error "no port of $timed is timed"
}
file rename -force $out.new $out
puts "wrote $count port slacks of $timed at $corner, reference $pin"

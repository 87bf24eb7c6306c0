# ------------------------------------------------------------------
# clock_skew.tcl  clock arrival at every register and macro
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Libraries and layout of one corner
# ------------------------------------------------------------------

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(SKEW_LIBS) {
    read_liberty $lib
}

set database $::env(SKEW_DATABASE)
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}
read_sdc $::env(FUNC_SDC)

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

if {$::env(SKEW_SPEF) ne ""} {
    read_spef $::env(SKEW_SPEF)
} else {
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
}

set ideal [expr {$::env(SKEW_IDEAL) eq "1"}]
if {!$ideal} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------

set block [ord::get_db_block]
set macro_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_masters [[$inst getMaster] getName] 1
    }
}

set clock_name [get_name [lindex [all_clocks] 0]]
set port_net [get_nets -of_objects [get_ports $::env(SKEW_CLOCK_PORT)]]
set on_port {}
foreach pin [get_pins -of_objects $port_net] {
    dict set on_port [get_full_name $pin] 1
}

proc clock_tied {cell} {
    set inst [$::block findInst [get_full_name $cell]]
    set clock [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm CLK] getNet]}]
    if {$clock eq "NULL"} {
        return 0
    }
    foreach iterm [$clock getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set out [open $::env(SKEW_OUT) w]
puts $out "corner $::env(SKEW_CORNER) clock $clock_name ideal $ideal"
set unclocked 0
set spares 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set kind [expr {[dict exists $macro_masters $master] ? "macro" : "register"}]
    set direct [dict exists $on_port $name]

    # The rising edge is the active edge of every register and macro
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set head "($clock_name ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        # A spare flop is no sink while its clock is still tied; one that a
        # fix joined to the tree must have an arrival
        if {[string match spare_* $name] && [clock_tied [get_cells -of_objects $pin]]} {
            puts $out "spare $kind $name"
            incr spares
            continue
        }
        puts $out "unclocked $kind $name"
        incr unclocked
        continue
    }
    puts $out "sink $kind $early $late $direct $name"
}
puts $out "end unclocked $unclocked"
close $out

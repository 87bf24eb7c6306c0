# ------------------------------------------------------------------
# port_registers.tcl  registers and macro pins that each input port reaches
# ------------------------------------------------------------------

# Walks the database from each input port's net through combinational
# cells and buffers to the first register, clock gate or macro pin, and
# writes one line per port and end: port, instance, pin, cell. The clock
# port is left out.

source [file join [file dirname [info script]] load.tcl]
read_db $::env(PORT_DATABASE)

set block [ord::get_db_block]
set out [open $::env(PORT_REPORT) w]
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq $::env(PORT_CLOCK)} {
        continue
    }
    incr ports
    set seen [dict create]
    set ends [dict create]
    set todo [list [$bterm getNet]]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [string match *ICG* [$master getName]]} {
                dict set ends "[$inst getName] [[$pin getMTerm] getName] [$master getName]" 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend todo [$output getNet]
                }
            }
        }
    }
    if {![dict size $ends]} {
        error "input port [$bterm getName] reaches no register, clock gate or macro"
    }
    foreach end [dict keys $ends] {
        puts $out "[$bterm getName] $end"
    }
}
close $out
if {!$ports} {
    error "no input port in $::env(PORT_DATABASE)"
}
puts "port registers: $ports input ports written to $::env(PORT_REPORT)"

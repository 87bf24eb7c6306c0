# ------------------------------------------------------------------
# scan_trace.tcl  scan chains traced through the final netlist
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings scan.tcl]

if {[file extension $::env(CHAIN_DATABASE)] eq ".def"} {
    read_def $::env(CHAIN_DATABASE)
} else {
    read_db $::env(CHAIN_DATABASE)
}

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------

# Loads reached from a net through buffers and inverters, each as
# {kind object inversions}: a scan input pin or a scan output port.
proc chain_loads {net inversions} {
    global scan_match scan_out_port
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
            lappend found [list port $bterm $inversions]
        }
    }
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[string match $scan_match $master]} {
            if {[[$pin getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inversions]
            }
            continue
        }
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[chain_loads [$output getNet] [expr {$inversions + [$cell is_inverter]}]]
            }
        }
    }
    return $found
}

set chains {}
set failures {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port "$scan_in_port\[$chain\]"
    set net [[$block findBTerm $port] getNet]
    set inversions 0
    set flops {}
    while {1} {
        set loads [expr {$net eq "NULL" ? {} : [chain_loads $net $inversions]}]
        if {[llength $loads] != 1} {
            lappend failures "chain $chain: [llength $loads] scan loads after [llength $flops] flops"
            break
        }
        lassign [lindex $loads 0] kind object inversions
        if {$kind eq "port"} {
            if {[$object getName] ne "$scan_out_port\[$chain\]"} {
                lappend failures "chain $chain ends at [$object getName]"
            }
            break
        }
        # The flop holds what its scan input saw, and QN gives it back inverted
        lappend flops [list [$object getName] [expr {$inversions % 2}]]
        set net [[$object findITerm QN] getNet]
        incr inversions
    }
    lappend chains [list $chain $flops [expr {$inversions % 2}]]
}

# ------------------------------------------------------------------
# Against the stitched plan
# ------------------------------------------------------------------

set planned {}
set plan [open $::env(CHAIN_PLAN)]
foreach line [split [string trim [read $plan]] "\n"] {
    set words [split $line]
    dict set planned [lindex $words 0] [lrange $words 2 end]
}
close $plan
set stitched 0
foreach {chain flops inverting} [concat {*}$chains] {
    incr stitched [llength $flops]
    if {![dict exists $planned $chain] || [dict get $planned $chain] ne [lmap flop $flops {lindex $flop 0}]} {
        lappend failures "chain $chain differs from the stitched order"
    }
}
# A spare flop stands off the chains only while its clock is tied
proc clock_tied {inst} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} {
        return 0
    }
    foreach pin [$clock getITerms] {
        if {[$pin isOutputSignal] && [string match $::tie_cell_match [[[$pin getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set scan_flops 0
set tied_spares 0
foreach inst [$block getInsts] {
    if {![string match $scan_match [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match $spare_match [$inst getName]] && [clock_tied $inst]} {
        incr tied_spares
    } else {
        incr scan_flops
    }
}
if {$stitched != $scan_flops} {
    lappend failures "$stitched of $scan_flops scan flops are on a chain"
}

# ------------------------------------------------------------------
# Chain description
# ------------------------------------------------------------------

# Names are the netlist's, without the escapes of the database. Per chain,
# "inverting" tells whether scan_out gives the bit at scan_in back inverted,
# and "inverted" whether each flop holds the inverse of the bit it was given.
set out [open $::env(CHAIN_FILE) w]
puts $out "\{\n  \"design\": \"$::env(TOP)\",\n  \"chains\": \["
foreach {chain flops inverting} [concat {*}$chains] {
    set names [lmap flop $flops {format {"%s"} [string map {\\ ""} [lindex $flop 0]]}]
    set inverted [lmap flop $flops {expr {[lindex $flop 1] ? "true" : "false"}}]
    puts $out "    \{\"scan_in\": \"$scan_in_port\[$chain\]\", \"scan_out\": \"$scan_out_port\[$chain\]\","
    puts $out "     \"length\": [llength $flops], \"inverting\": [expr {$inverting ? "true" : "false"}],"
    puts $out "     \"flops\": \[[join $names {, }]\],"
    puts $out "     \"inverted\": \[[join $inverted {, }]\]\}[expr {$chain < $chain_count - 1 ? "," : ""}]"
}
puts $out "  \]\n\}"
close $out

set lengths [lmap {chain flops inverting} [concat {*}$chains] {llength $flops}]
puts "scan chains: [llength $lengths], [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $stitched of $scan_flops scan flops"
puts "spare flops with their clock tied, left out: $tied_spares"
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    error "[llength $failures] scan chain faults: [lindex $failures 0]"
}

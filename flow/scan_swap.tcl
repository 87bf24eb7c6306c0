# ------------------------------------------------------------------
# scan_swap.tcl  replaces every flop by its scan twin
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings scan.tcl]

read_db $build/2_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable_port] getNet]

# ------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------

# DFFHQNxN_<vt> becomes SDFHxN_<vt> with D, CLK and QN on the same nets. The
# test input is held on scan_en until the chains are stitched by location.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp $flop_pattern $name -> drive flavour]} {
        continue
    }
    set twin [$db findMaster [format $scan_master $drive $flavour]]
    if {$twin eq "NULL"} {
        lappend missing $name
        continue
    }
    # The twin has two more pins, so the flop is made anew under its own name
    set instance_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $instance_name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $enable_net
    [$scan_flop findITerm SI] connect $enable_net
    incr swapped
}
if {[llength $missing]} {
    error "flops without a scan twin: [lsort -unique $missing]"
}

set plain 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![string match $scan_match [[$inst getMaster] getName]]
        && ![[$inst getMaster] isBlock]} {
        incr plain
    }
}
puts "scan flops: $swapped swapped, $plain other sequential cells"

# ------------------------------------------------------------------
# Database
# ------------------------------------------------------------------

global_connect
write_db $build/3_scan.odb
write_def $build/3_scan.def

# ------------------------------------------------------------------
# eco_metal_final.tcl  final views of a metal-only fix
# ------------------------------------------------------------------

set both_corners 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings place.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
source [file join [file dirname [info script]] report.tcl]

set out $::env(ECO_METAL_DIR)
read_def $::env(ECO_METAL_DEF)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Layout views
# ------------------------------------------------------------------

write_db $out/final.odb
write_def $out/final.def
write_routed_netlists $out/final

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/final.spef
read_tree_constraints [list read_spef $out/final.spef]
report_extracted $out/final.spef $reports/18_final

# Worst paths through the spare cells that now carry logic
set used {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend used [$inst getName]
        }
    }
}
set pins [get_pins -of_objects [get_cells $used] -filter "direction == input"]
set path $reports/18_final_spare_timing.rpt
set channel [open $path w]
foreach corner {slow fast} {
    foreach {side name} {max setup min hold} {
        set worst [find_timing_paths -path_delay $side -scenes $corner -through $pins -group_path_count 1]
        set slack [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
        puts $channel [format "%-5s %-5s worst slack through the spare cells %8s ps" $corner $name $slack]
    }
}
close $channel
foreach {side corner} {max slow min fast} {
    report_checks -path_delay $side -scenes $corner -through $pins -group_path_count 3 \
        -fields {slew cap input_pin fanout} -digits 1 >> $path
}

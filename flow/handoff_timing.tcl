# ------------------------------------------------------------------
# handoff_timing.tcl  parasitics and timing model of one corner
# ------------------------------------------------------------------

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set top $::env(TOP)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Only this corner's cell libraries are read. With several corners loaded
# the model takes the slow clock-to-output at every corner, which hides
# hold misses at the top. The macros have one typical view for all three.
foreach lib [concat $::env(HANDOFF_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/final.odb

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The extraction drops the router's patches, so the database is never
# written after it.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$top.spef
read_spef -name $corner $out/$top.spef

# ------------------------------------------------------------------
# Constraints behind the built tree
# ------------------------------------------------------------------

# Each mode gets its scene only once the one before has been read, so
# that the port budgets of each count from its own clock. The model takes
# its nominal voltage and temperature from the scene's last library, so
# the corner's cell libraries are listed after the macros' typical view.
set ::clock_tree_built 1
foreach mode {func shift} {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -spef $corner \
        -liberty [concat $::env(MACRO_LIBS) $::env(HANDOFF_LIBS)]
    read_sdc -mode $mode $::env(HANDOFF_SDC_[string toupper $mode])
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------

# The model of the shift constraints is only compared with the hand-off
# model, which is written from the func constraints.
write_timing_model -scene func_$corner -library_name ${top}_$corner -cell_name $top $out/$top.lib
write_timing_model -scene shift_$corner -library_name ${top}_shift_$corner -cell_name $top $out/${top}_shift.lib

# The model is written without operating conditions, so the group of the
# corner's first cell library that has one is copied in, with its name.
set conditions ""
foreach lib $::env(HANDOFF_LIBS) {
    set file [open $lib rb]
    if {[string match *.gz $lib]} {
        zlib push gunzip $file
    }
    set head [read $file 200000]
    close $file
    if {[regexp {operating_conditions\s*\(\s*([^\s)]+)\s*\)\s*\{[^\}]*\}} $head group name]} {
        set conditions "  $group\n  default_operating_conditions : $name;\n"
        break
    }
}
if {$conditions eq ""} {
    error "no operating conditions in the $corner cell libraries"
}

set file [open $out/$top.lib r]
set model [read $file]
close $file
set at [string first "  lu_table_template" $model]
if {$at < 0} {
    error "$out/$top.lib has no table template to place the operating conditions before"
}
set file [open $out/$top.lib w]
puts -nonewline $file "[string range $model 0 $at-1]$conditions[string range $model $at end]"
close $file
puts "operating conditions $name written into $out/$top.lib"

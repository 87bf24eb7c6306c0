# ------------------------------------------------------------------
# synth.tcl  gatesyn script for the btb netlist
# ------------------------------------------------------------------

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS) {*}$::env(MACRO_LIBS)
read_lef $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
set_wire_rc -layers {M3 M4}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_rtl -top $::env(TOP) -parameter RAS_DEPTH=$::env(RAS_DEPTH) {*}$::env(RTL_FILES)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also one whose enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# ------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------

synthesize -stages $::env(SYNTH_STAGES)

report_results > $::env(SYNTH_REPORT)
report_cell_usage > $::env(SYNTH_STAT)
report_checks -path_count 5 >> $::env(SYNTH_REPORT)
write_netlist $::env(SYNTH_NETLIST)

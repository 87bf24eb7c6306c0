# ------------------------------------------------------------------
# shift.sdc  scan shift mode constraints of btb
# ------------------------------------------------------------------

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

# The shift clock arrives on the core clock pin, selected upstream.
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold   8 [get_clocks scan_clk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Scan shift is held on, so that the chains are timed from scan_in through
# every scan flop to scan_out. Capture paths are timed by func.sdc.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have only a typical Liberty view, so their delays take
# 10% both ways and their setup checks 10% more.
set sram_cells [get_lib_cells */fakeram_256x*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# ------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean register clock arrival once the tree is
# built. The flow must source this file again after clock tree synthesis,
# with ::clock_tree_built set, or the budgets stay against the ideal edge.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# ------------------------------------------------------------------
# Every port except the clock
# ------------------------------------------------------------------

set shift_inputs  [get_ports -filter "direction == input" {fetch_* redirect_* update_* retire_* rst_n scan_*}]
set shift_outputs [all_outputs]

set_input_delay  {*}$outside -max 4000 $shift_inputs
set_input_delay  {*}$outside -min    0 $shift_inputs
set_output_delay {*}$outside -max 4000 $shift_outputs
set_output_delay {*}$outside -min    0 $shift_outputs

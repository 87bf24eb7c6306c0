# ------------------------------------------------------------------
# func.sdc  functional mode constraints of btb
# ------------------------------------------------------------------

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

# The period of each grade, in ps, is set by the flow and by each sign-off
# configuration: 1176 for 850 MHz and 1000 for the 1 GHz grade.
create_clock -name clk -period $::env(CLOCK_PERIOD_PS) [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Scan shift is held off, so that the scan flops are timed through their
# functional inputs. Shift paths are timed by shift.sdc.
set_case_analysis 0 [get_ports scan_en]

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
set outside [at_mean_arrival clk]

# ------------------------------------------------------------------
# North edge: instruction fetch
# ------------------------------------------------------------------

set fetch_inputs  [get_ports -filter "direction == input"  fetch_*]
set fetch_outputs [get_ports -filter "direction == output" fetch_*]

set_input_delay  {*}$outside -max 470 $fetch_inputs
set_input_delay  {*}$outside -min   0 $fetch_inputs
set_output_delay {*}$outside -max 470 $fetch_outputs
set_output_delay {*}$outside -min   0 $fetch_outputs

# ------------------------------------------------------------------
# South edge: redirect, update, retire, reset and scan
# ------------------------------------------------------------------

set south_inputs  [get_ports -filter "direction == input"  {redirect_* update_* retire_* rst_n scan_en scan_in*}]
set south_outputs [get_ports -filter "direction == output" {redirect_* update_* retire_* scan_out*}]

set_input_delay  {*}$outside -max 590 $south_inputs
set_input_delay  {*}$outside -min   0 $south_inputs
set_output_delay {*}$outside -max 590 $south_outputs
set_output_delay {*}$outside -min   0 $south_outputs

# ------------------------------------------------------------------
# place.tcl  design repair and detailed placement
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings place.tcl]

open_stage $build/4_stitch.odb
read_sdc $::env(FUNC_SDC)

# ------------------------------------------------------------------
# Repair and legalisation
# ------------------------------------------------------------------

# The scan enable is held by case analysis, and repair leaves such a port
# unbuffered unless given PNR_CASE_PORTS, so it gets its buffer tree here
estimate_parasitics -placement
repair_design {*}$::env(PNR_CASE_PORTS)
detailed_placement
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement
set timing $reports/5_place_timing.rpt
report_worst_slack -max > $timing
report_tns >> $timing
report_worst_slack -min >> $timing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 >> $timing
report_design_area > $reports/5_place_area.rpt
check_setup -verbose > $reports/5_place_setup.rpt

# ------------------------------------------------------------------
# Database and placed views
# ------------------------------------------------------------------

write_db $build/5_place.odb
write_def $build/5_place.def
# Taps and end caps have no function, so the netlist leaves them out
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match *WELLTAP* [$master getType]] || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/5_place.v

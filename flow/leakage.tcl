# ------------------------------------------------------------------
# leakage.tcl  power by group of a final layout at one corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_db $::env(LEAKAGE_DATABASE)
read_sdc $::env(FUNC_SDC)

# Leakage needs no activity, so the timer's default activity serves; the
# internal and switching columns are not the workload's
report_power > $::env(LEAKAGE_REPORT)

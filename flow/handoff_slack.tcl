# ------------------------------------------------------------------
# handoff_slack.tcl  port slacks of one constraint file at one corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] handoff_ports.tcl]

set corner $::env(HANDOFF_CORNER)
set constraints $::env(HANDOFF_SDC)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Only this corner's cell libraries are read, macros last
set libraries [concat $::env(HANDOFF_LIBS_$corner) $::env(MACRO_LIBS)]
foreach lib $libraries {
    read_liberty $lib
}
read_db $::env(LAYOUT_DIR)/final.odb
read_spef -name $corner $::env(HANDOFF_SPEF_$corner)

set_mode timed
define_scene timed_$corner -mode timed -spef $corner -liberty $libraries
read_sdc -mode timed $constraints

set database_hash [lindex [exec sha256sum $::env(LAYOUT_DIR)/final.odb] 0]
write_port_slacks $::env(HANDOFF_FIGURES) [port_slacks timed_$corner] \
    "# Port slacks of $constraints at $corner, this corner loaded alone\n# Database sha256 $database_hash"
puts "wrote $::env(HANDOFF_FIGURES)"

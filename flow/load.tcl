# ------------------------------------------------------------------
# load.tcl  technology, cells and libraries of every stage
# ------------------------------------------------------------------

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

set build $::env(BUILD_DIR)
set reports $::env(REPORT_DIR)

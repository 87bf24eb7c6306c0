# ------------------------------------------------------------------
# handoff_abstract.tcl  LEF abstract of the routed block
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $::env(LAYOUT_DIR)/final.odb

# Every layer that the block uses, M1 to M7, is blocked over the whole
# outline, so the top routes over the block only above M7.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

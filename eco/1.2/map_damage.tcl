# ------------------------------------------------------------------
# map_damage.tcl  start database with the model register's gate swapped
# ------------------------------------------------------------------

read_db $::env(MAP_DAMAGE_IN)
set block [ord::get_db_block]

set register [$block findInst {update.conditional_enable$_DFFE_PP_}]
set driver [[[$register findITerm D] getNet] getFirstOutput]
if {$driver eq "NULL"} {
    error "no driver on the D net of [$register getName]"
}
set gate [$driver getInst]
set swapped [[ord::get_db] findMaster OA221x2_ASAP7_75t_L]
puts "swapped [$gate getName]: [[$gate getMaster] getName] to [$swapped getName]"
$gate swapMaster $swapped

write_db $::env(MAP_DAMAGE_OUT)

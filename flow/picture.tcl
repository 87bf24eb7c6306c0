# ------------------------------------------------------------------
# picture.tcl  small image of a placed or routed layout
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply grid would hide everything below it, and the names add nothing
# at this scale
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false}]
if {!$::env(PICTURE_WIRES)} {
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] in {ROUTING CUT}} {
            lappend options -display_option [list "Layers/[$layer getName]" false]
        }
    }
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)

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
set image [list save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)]

# Highlights exist only in the viewer, so a picture with one is drawn in a
# viewer that closes once the image is saved. Highlight group 1 is yellow,
# which stands out against the wires.
if {[info exists ::env(PICTURE_HIGHLIGHT)] && $::env(PICTURE_HIGHLIGHT) ne ""} {
    gui::show {
        foreach pattern $::env(PICTURE_HIGHLIGHT) {
            set count [select -type Inst -name $pattern -highlight 1]
            puts "highlighted $count instances matching $pattern"
            if {!$count} {
                error "no instance matches $pattern"
            }
        }
        {*}$image
    } false
} else {
    {*}$image
}

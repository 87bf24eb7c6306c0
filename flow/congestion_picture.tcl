# ------------------------------------------------------------------
# congestion_picture.tcl  routing congestion map of a placed layout
# ------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
source [file join [file dirname [info script]] settings place.tcl]

# The picture tool keeps no global routes of the layout, so it routes the
# placed netlist again on the flow's layers and maps the use of each
# global routing cell. Over a macro the map reads full on M1 to M4, which
# the macro takes whole.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
global_route -allow_congestion -verbose

set hidden [list -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false}]
gui::show {
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    foreach {layer image} $::env(PICTURE_MAPS) {
        gui::set_heatmap Routing Layer $layer
        gui::set_heatmap Routing rebuild
        save_image -resolution $::env(PICTURE_RESOLUTION) {*}$hidden $image
    }
} false

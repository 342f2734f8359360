read_db $::env(IMAGE_DB)

# VIEW
gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" {*}[expr {[info exists ::env(IMAGE_ROUTING)] ? "visible true" : "visible false"}]
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# The grid would hide the cells in the spine and the strip.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# MARKS
# The spare clusters in one colour and the metal-only ECO's new nets in another.
if {[info exists ::env(IMAGE_MARKS)]} {
    select -type Inst -name spare_* -highlight 0
    select -type Net -name eco_net_* -highlight 1
}

# Without an area the offscreen renderer writes no file. IMAGE_AREA (x1 y1 x2 y2 in um) draws a part of
# the die, the whole die otherwise.
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
if {[info exists ::env(IMAGE_AREA)]} {
    set area $::env(IMAGE_AREA)
    if {[llength $area] != 4} {
        error "IMAGE_AREA must hold four numbers, x1 y1 x2 y2 in um: $area"
    }
}
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)

# Picture of the tile, cells coloured by unit, supplies hidden
source flow/tile_settings.tcl
source flow/picture_units.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Units
# south_rows is a configuration register, so it is matched before the watermarks south_*.
colour_units {
    u_splitter*     0
    u_nb_gate*      1
    u_local_gate*   1
    u_requester*    2
    u_arbiter*      3
    u_router*       8
    u_rotator*      7
    south_rows*     4
    own_*           1
    north_*         1
    south_*         1
    enable*         4
    pic_width*      4
    row_*           4
    last_*          4
    status_*        4
}

# Display
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# The wiring on M6 covers the routed tile and tints every unit, so that layer is hidden.
set wiring {}
if {[info exists ::env(IMAGE_ROUTED)] && $::env(IMAGE_ROUTED)} {
    gui::set_display_controls "Layers/M6" visible false
    set wiring {#bef451 "M4 wiring"}
}

# Legend east of the die
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
draw_legend [expr {$die_width + 3}] [expr {$die_height - 4}] 6 [list \
    0 "fetch splitter" \
    1 "watermark gates" \
    2 "requester" \
    3 "store arbiter" \
    8 "response router" \
    7 "rotator" \
    4 "configuration, status" \
    #a0a0a4 "ports, repair, clock" \
    {*}$wiring]

save_image -width 640 -area [list 0 0 [expr {$die_width + 45}] $die_height] $::env(IMAGE_PNG)

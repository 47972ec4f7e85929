# Picture of a top-level stage, from its DEF, cells coloured by unit
source flow/picture_units.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(TILE_VIEWS)/stitch_tile.lef
read_def $::env(PICTURE_DEF)

# Units
colour_units {
    u_spine*            8
    u_watermark_regs*   1
    u_axi_regs*         0
    u_core_reset*       4
    u_axi_reset*        4
    u_axi_bypass*       4
    u_regs_copy*        4
    g_core_reset*       4
    g_link_reset*       4
}

# Clock tree and port buffers
# These are coloured but left out of the units above, so that a gate next to a port takes
# the colour of the logic that it serves.
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    switch -glob -- $name {
        clkbuf*        -
        axi_clk_delay* { gui::highlight_inst $name 2 }
        input*         -
        output*        -
        port_input*    -
        scan_*_buffer  -
        scan_en_port   { gui::highlight_inst $name 7 }
    }
}

# Display
# The grid would hide every cell at this scale, so it is left out of the picture.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Shape Types/Pins" visible false

# On the routed top, the wiring on M6 and M7 covers the spine column and its cells, so
# those layers are hidden. The tiles' own M6 shapes go with them, which turns their fill pink.
set routed [expr {[info exists ::env(PICTURE_ROUTED)] && $::env(PICTURE_ROUTED)}]
set tile_colour #a8d8e8
set wiring {}
if {$routed} {
    gui::set_display_controls "Layers/M6" visible false
    gui::set_display_controls "Layers/M7" visible false
    set tile_colour #ef9aa4
    set wiring {#de2160 "M5 wiring"}
}

# Legend east of the die
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
draw_legend [expr {$die_width + 4}] [expr {$die_height - 8}] 14 [list \
    $tile_colour "tiles" \
    8 "spine" \
    1 "watermark registers" \
    0 "AXI4-Lite registers" \
    4 "reset copies" \
    2 "clock tree" \
    7 "port buffers" \
    #a0a0a4 "repair buffers" \
    {*}$wiring]

save_image -width 420 -area [list 0 0 [expr {$die_width + 110}] $die_height] $::env(PICTURE_PNG)

# Picture of the north half of the spine column after the ECO: the new cells
# against the released ones, wiring hidden
source flow/picture_units.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(TILE_VIEWS)/stitch_tile.lef
read_def $::env(PICTURE_DEF)

# Cells of the released top, from its DEF
set released [dict create]
set file [open $::env(PICTURE_START)]
set in_components 0
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
    if {[string match "END COMPONENTS*" $line]} break
    if {$in_components && [regexp {^\s*- (\S+) } $line -> name]} { dict set released $name 1 }
}
close $file

# New cells in one colour, released register block in another
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER* $name]} continue
    if {![dict exists $released $name]} {
        gui::highlight_inst $name 3
        dict incr counts new
    } elseif {[string match u_axi_regs* $name]} {
        gui::highlight_inst $name 0
        dict incr counts registers
    }
}
puts "picture: $counts"

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Shape Types/Pins" visible false

set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
draw_legend [expr {$die_width + 2}] [expr {$die_height - 4}] 8 [list \
    3 "release 1.1 cells" \
    0 "released register block" \
    #a8d8e8 "tiles"]
save_image -width 360 -area [list 80 320 [expr {$die_width + 70}] $die_height] $::env(PICTURE_PNG)

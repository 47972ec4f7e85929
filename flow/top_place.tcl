# Top global placement: port buffers, spine guidance, timing-driven placement

source flow/top_setup.tcl
load_stage 2_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }
set die [$block getDieArea]

# Port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Spine guidance
# Registers go into regions of the spine column by their names. Each boundary
# keeps its link registers and the watermark registers of the core to its
# north, tile c's copies of the configuration and its status registers get a
# region of their own, and the rest of the register block stays at the north
# end under the AXI4-Lite pins. Names keep the backslash before each bracket.
set per_core_width {cfg_enable 1 cfg_pic_width 13 cfg_pic_height 13 cfg_row_first 13 cfg_row_end 13 status 4 error_seen 1 row 13 pic 8}
set members {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_spine\.g_link\\\[(\d)\\\]\.u_link\.} $name -> boundary]} {
        dict lappend members boundary_$boundary $inst
    } elseif {[regexp {^u_watermark_regs\.(row|pic)\\\[(\d+)\\\]} $name -> field bit]} {
        dict lappend members boundary_[expr {$bit / [dict get $per_core_width $field]}] $inst
    } elseif {[regexp {^u_axi_regs\.u_register_file\.(cfg_\w+)\\\[(\d+)\\\]} $name -> field bit]} {
        dict lappend members tile_[expr {$bit / [dict get $per_core_width $field]}] $inst
    } elseif {[regexp {^u_axi_regs\.u_register_file\.(status|error_seen)\\\[(\d+)\\\]} $name -> field bit]} {
        dict lappend members status_[expr {$bit / [dict get $per_core_width $field]}] $inst
    } elseif {[string match {u_axi_regs.u_register_file.u_held_counter.held$*} $name]} {
        dict lappend members held $inst
    } elseif {[string match u_axi_regs.* $name]} {
        dict lappend members registers $inst
    }
}

set spine_west [[[$block findInst u_tile_0] getBBox] xMax]
set spine_width [expr {double([$die xMax] - $spine_west) / $dbu}]
set taken {}
proc guide {name centre {south_of_others 0}} {
    if {![dict exists $::members $name]} { error "no register found for the region $name" }
    set insts [dict get $::members $name]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    }
    set height [expr {max(20.0, $area / $::spine_width / 0.4)}]
    set top [expr {min($centre + $height / 2, double([$::die yMax]) / $::dbu)}]
    set bottom [expr {max($top - $height, 0.0)}]
    if {$south_of_others} {
        foreach interval [lsort -real -decreasing -index 0 $::taken] {
            lassign $interval low high
            if {$bottom < $high && $top > $low} {
                set top $low
                set bottom [expr {$top - $height}]
            }
        }
    }
    lappend ::taken [list $bottom $top]

    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region $::spine_west [um $bottom] [$::die xMax] [um $top]
    foreach inst $insts { $region addInst $inst }
    puts [format "region %s: %d cells, %.0f um2, y %.1f to %.1f um" $name [llength $insts] $area $bottom $top]
}

guide registers [expr {double([$die yMax]) / $dbu}]
for {set c 0} {$c < 8} {incr c} {
    set tile [[$block findInst u_tile_$c] getBBox]
    set south [expr {$c < 7 ? [[[$block findInst u_tile_[expr {$c + 1}]] getBBox] yMax] : 0}]
    guide boundary_$c [expr {([$tile yMin] + $south) / 2.0 / $dbu}]
}

# Tile c's configuration copies and status registers split the path between
# the register block and the tile. The tile's side has 0.30 ns of budget
# against a whole cycle on the block's side. At 833 ps, with both 165 um
# tileward of the midpoint, the block's side of the copies kept 126 to 191 ps
# while tile 7's side missed by 14 ps, and the status read-back into the block
# missed by 17 to 21 ps while the tile's side of the status kept 219 ps. So the
# copies sit 250 um tileward of the midpoint and the status registers 100 um,
# or beside the tile where that is nearer. They give way southward to other
# regions.
set block_y [expr {double([$die yMax]) / $dbu - 10.0}]
for {set c 0} {$c < 8} {incr c} {
    set tile [[$block findInst u_tile_$c] getBBox]
    set tile_y [expr {([$tile yMin] + [$tile yMax]) / 2.0 / $dbu}]
    guide tile_$c [expr {$tile_y + max(0.0, ($block_y - $tile_y) / 2 - 250.0)}] 1
    guide status_$c [expr {$tile_y + max(0.0, ($block_y - $tile_y) / 2 - 100.0)}] 1
}

# The held-cycle count's sample of the selected tile's status bit stands
# midway down the column. At the north end, tile 7's status registers were
# 615 um away and the path missed by 38 ps at 833 ps.
guide held [expr {double([$die yMax]) / $dbu / 2}] 1

# Placement
# The placer's own buffering passes are not kept. At this top they left about 13,000 buffers,
# where the repair after placement puts in some 6,500 for the limits alone.
global_placement -timing_driven -keep_resize_below_overflow 0 -density 0.6 -pad_left 1 -pad_right 1

estimate_parasitics -placement
repair_design

# Scan enable tree
# scan_en is constant in the functional constraints, which keeps the port
# buffer and the repair off it, but it switches in shift and reaches every
# flop. Its constant is lifted here, after placement, so that it gets a tree.
unset_case_analysis [get_ports scan_en]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port -net_name scan_en_buffered
repair_design

# test_mode is constant in both modes, so repair leaves its net alone, but it reaches the bypass
# of every reset copy across the die, and unbuffered it broke the sign-off's slew limit (2.3 ns).
unset_case_analysis [get_ports test_mode]
insert_buffer -net test_mode -buffer_cell BUFx4_ASAP7_75t_R -buffer_name test_mode_port -net_name test_mode_buffered
repair_design

global_connect
save_stage 3_place

# Cell density of the tile in bins over the core, for the placed and the routed database

set grids $::env(DENSITY_GRIDS)
set out [open $::env(DENSITY_OUT) w]

# Bin names, row 0 at the south edge
proc bin_place {row column count} {
    set last [expr {$count - 1}]
    set ns [expr {$row == 0 ? "south" : ($row == $last ? "north" : "")}]
    set ew [expr {$column == 0 ? "west" : ($column == $last ? "east" : "")}]
    if {$ns ne "" && $ew ne ""} { return "$ns-$ew" }
    if {$ns ne "" || $ew ne ""} { return "$ns$ew edge" }
    return inner
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set db $::env(DENSITY_DB)
read_db $db
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_width [$core dx]
set core_height [$core dy]

# Cell outlines, fill left out
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

puts $out "[file tail $db], core [ord::dbu_to_microns $core_x] to [ord::dbu_to_microns [$core xMax]] by [ord::dbu_to_microns $core_y] to [ord::dbu_to_microns [$core yMax]] um, [llength $boxes] cells"
foreach count $grids {
    # Outlines clipped to each bin
    set bin_width [expr {double($core_width) / $count}]
    set bin_height [expr {double($core_height) / $count}]
    array unset area
    for {set row 0} {$row < $count} {incr row} {
        for {set column 0} {$column < $count} {incr column} { set area($row,$column) 0.0 }
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set first_column [expr {max(0, int(($x0 - $core_x) / $bin_width))}]
        set last_column [expr {min($count - 1, int(($x1 - $core_x) / $bin_width))}]
        set first_row [expr {max(0, int(($y0 - $core_y) / $bin_height))}]
        set last_row [expr {min($count - 1, int(($y1 - $core_y) / $bin_height))}]
        for {set row $first_row} {$row <= $last_row} {incr row} {
            set bottom [expr {$core_y + $row * $bin_height}]
            set dy [expr {min($y1, $bottom + $bin_height) - max($y0, $bottom)}]
            if {$dy <= 0} continue
            for {set column $first_column} {$column <= $last_column} {incr column} {
                set left [expr {$core_x + $column * $bin_width}]
                set dx [expr {min($x1, $left + $bin_width) - max($x0, $left)}]
                if {$dx > 0} { set area($row,$column) [expr {$area($row,$column) + $dx * $dy}] }
            }
        }
    }

    # Density in percent, north at the top
    set all {}
    set inner {}
    set edge {}
    set lowest {}
    set highest {}
    puts $out "\n$count by $count bins of [format %.2f [ord::dbu_to_microns [expr {round($bin_width)}]]] by [format %.2f [ord::dbu_to_microns [expr {round($bin_height)}]]] um, density in percent, north at the top"
    for {set row [expr {$count - 1}]} {$row >= 0} {incr row -1} {
        set line ""
        for {set column 0} {$column < $count} {incr column} {
            set density [expr {100.0 * $area($row,$column) / ($bin_width * $bin_height)}]
            set place [bin_place $row $column $count]
            set density_of($row,$column) $density
            lappend all $density
            if {$place eq "inner"} { lappend inner $density } else { lappend edge $density }
            if {$lowest eq "" || $density < [lindex $lowest 0]} { set lowest [list $density $place] }
            if {$highest eq "" || $density > [lindex $highest 0]} { set highest [list $density $place] }
            append line [format " %6.1f" $density]
        }
        puts $out $line
    }
    set last [expr {$count - 1}]
    puts $out [format "mean %.1f" [mean $all]]
    puts $out [format "lowest %.1f (%s)" {*}$lowest]
    puts $out [format "highest %.1f (%s)" {*}$highest]
    puts $out [format "inner %d bins %.1f to %.1f, mean %.1f" [llength $inner] \
        [tcl::mathfunc::min {*}$inner] [tcl::mathfunc::max {*}$inner] [mean $inner]]
    puts $out [format "edge %d bins, mean %.1f" [llength $edge] [mean $edge]]
    puts $out [format "corners SW %.1f, SE %.1f, NW %.1f, NE %.1f" \
        $density_of(0,0) $density_of(0,$last) $density_of($last,0) $density_of($last,$last)]
}

close $out
puts "written $::env(DENSITY_OUT)"

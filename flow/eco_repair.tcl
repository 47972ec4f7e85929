# ECO repair of the routed top on extracted parasitics, for the paths that miss

source flow/eco_setup.tcl
source flow/top_clock_balance.tcl
load_eco_stage eco_4_route
set extraction_rules $platform/rcx_patterns.rules
source $::env(TOP_ROUTED_REPAIR)
source flow/via_resistance.tcl
vias_for_extraction
extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_build/eco_4_route.spef
read_spef $eco_build/eco_4_route.spef
report_worst_slack -max -digits 1 > $reports/eco_5_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/eco_5_before_repair.txt
report_checks -path_delay max -through [get_pins -hierarchical eco_*/*] -group_path_count 5 -digits 1 >> $reports/eco_5_before_repair.txt

# Room for repair beside the new cells
# Repair sizes the new cells and adds hold buffers next to them, so the fill
# within 3 um of a new cell, in its row and the rows above and below, is
# removed first. All other fill stays and is locked with the released cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {3 * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_at [dict create]
foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    set box [$inst getBBox]
    dict lappend fill_at [expr {[$box xMin] / (5 * $dbu)}],[expr {[$box yMin] / (5 * $dbu)}] $inst
}
set removed {}
foreach inst [$block getInsts] {
    if {![is_new $inst]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $row_height}]
    set y1 [expr {[$box yMax] + $row_height}]
    for {set gx [expr {$x0 / (5 * $dbu) - 1}]} {$gx <= $x1 / (5 * $dbu)} {incr gx} {
        for {set gy [expr {$y0 / (5 * $dbu) - 1}]} {$gy <= $y1 / (5 * $dbu)} {incr gy} {
            if {![dict exists $fill_at $gx,$gy]} continue
            foreach fill [dict get $fill_at $gx,$gy] {
                if {[info exists gone([$fill getId])]} continue
                set fill_box [$fill getBBox]
                if {[$fill_box xMax] <= $x0 || [$fill_box xMin] >= $x1 || [$fill_box yMax] <= $y0 || [$fill_box yMin] >= $y1} continue
                set gone([$fill getId]) 1
                lappend removed [$fill getName]
            }
        }
    }
}
foreach name $removed { odb::dbInst_destroy [$block findInst $name] }
set out [open $reports/eco_5_fill_removed.txt w]
puts $out [join $removed "\n"]
close $out
puts "repair room: [llength $removed] fill cells removed beside the new cells"

# Repair works on the new logic only: released cells keep their sizes, and
# released nets that the ECO did not touch get no buffers
set block [ord::get_db_block]
set open_nets [dict create]
foreach name [read_touched] { dict set open_nets $name 1 }
foreach inst [$block getInsts] {
    if {![is_new $inst]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set open_nets [[$iterm getNet] getName] 1 }
    }
}
set_dont_touch [get_cells -filter "name !~ eco_* && name !~ *u_held_*" *]
set_dont_touch [get_nets [lmap net [$block getNets] {
    expr {[$net getSigType] eq "SIGNAL" && ![dict exists $open_nets [$net getName]] ? [$net getName] : [continue]}
}]]
# The new paths are repaired to 25 ps past zero at SS, since sign-off read
# the released top's setup 11 ps below this extraction
set setup_margin 25

# Released cells and the remaining fill are locked, so the placer moves only new cells
foreach inst [$block getInsts] {
    if {[is_new $inst]} continue
    set status([$inst getId]) [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
repair_routed_paths
foreach inst [$block getInsts] {
    if {[info exists status([$inst getId])]} { $inst setPlacementStatus $status([$inst getId]) }
}

# The database goes on without these holds, as the released one did
unset_dont_touch [get_cells -filter "name !~ eco_* && name !~ *u_held_*" *]
unset_dont_touch [get_nets [lmap net [$block getNets] {
    expr {[$net getSigType] eq "SIGNAL" && ![dict exists $open_nets [$net getName]] ? [$net getName] : [continue]}
}]]
save_eco_stage eco_5_repair

# Views, corners and settings of the ECO stages: those of the released top
source flow/top_back_setup.tcl

set eco_build $::env(ECO_BUILD)
set reports $eco_build/reports
file mkdir $reports

# Released top as make top-gds builds it
set eco_start $::env(ECO_START)

proc load_eco_stage {name} {
    if {$name eq "start"} {
        read_db $::eco_start
    } else {
        read_db $::eco_build/$name.odb
    }
    if {[info exists ::env(TOP_PNR_SETTINGS)]} { source $::env(TOP_PNR_SETTINGS) }
    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

proc save_eco_stage {name} {
    write_db $::eco_build/$name.odb
    write_def $::eco_build/$name.def
}

proc eco_um {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

proc inst_centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Names of the ECO's own cells and nets, and the list of nets it touched
proc eco_cells {} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] getName] ne "" && [string match eco_* [$inst getName]] || [string match *u_held_counter.* [$inst getName]] ? $inst : [continue]}
    }
}

proc read_touched {} {
    set file [open $::eco_build/touched_nets.txt]
    set names [split [string trim [read $file]] "\n"]
    close $file
    return $names
}

proc add_touched {names} {
    set file [open $::eco_build/touched_nets.txt a]
    foreach name $names { puts $file $name }
    close $file
}

# Fill cells that abut in a row, of one flavour, make a run. Each new cell
# takes the nearest run that is wide enough and of its own flavour, and only
# the fill under it is removed.
proc is_new {inst} {
    set name [$inst getName]
    expr {[string match eco_* $name] || [string match *u_held_counter.* $name] || [string match *u_held_address.* $name]}
}

proc is_fill {inst} {
    string match {[DF][EI][CL]*} [[$inst getMaster] getName]
}

proc build_fill_runs {} {
    global runs site site_width removed removed_area
    set block [ord::get_db_block]
    set removed {}
    set removed_area 0.0
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set runs {}
    set by_row [dict create]
    foreach inst [$block getInsts] {
        if {![is_fill $inst]} continue
        set box [$inst getBBox]
        dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [string index [[$inst getMaster] getName] end] [$inst getOrient]]
    }
    dict for {y fills} $by_row {
        set run {}
        foreach fill [lsort -integer -index 0 $fills] {
            lassign $fill x0 x1 name flavour orient
            if {[llength $run] && ([lindex $run end 1] != $x0 || [lindex $run end 3] ne $flavour)} {
                lappend runs [list $y $run]
                set run {}
            }
            lappend run $fill
        }
        if {[llength $run]} { lappend runs [list $y $run] }
    }
    puts "fill: [llength $runs] runs in [dict size $by_row] rows"
}

proc take_room {inst tx ty} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width [[$inst getMaster] getWidth]
    set flavour [string index [[$inst getMaster] getName] end]
    set tx [expr {round($tx * $dbu - $width / 2.0)}]
    set ty [expr {round($ty * $dbu)}]
    set best ""
    set best_cost inf
    set index 0
    foreach entry $::runs {
        lassign $entry y run
        if {abs($y - $ty) < 40000 && [lindex $run 0 3] eq $flavour} {
            set x0 [lindex $run 0 0]
            set x1 [lindex $run end 1]
            if {$x1 - $x0 >= $width} {
                set x [expr {min(max($tx, $x0), $x1 - $width)}]
                set x [expr {$x0 + (($x - $x0) / $::site_width) * $::site_width}]
                set cost [expr {abs($x - $tx) + abs($y - $ty)}]
                if {$cost < $best_cost} { set best_cost $cost; set best [list $index $x] }
            }
        }
        incr index
    }
    if {$best eq ""} { error "no room in the fill near [$inst getName]" }
    lassign $best index x
    lassign [lindex $::runs $index] y run
    set kept_before {}
    set kept_after {}
    foreach fill $run {
        lassign $fill f0 f1 name
        if {$f1 <= $x} {
            lappend kept_before $fill
        } elseif {$f0 >= $x + $width} {
            lappend kept_after $fill
        } else {
            lappend ::removed $name
            set ::removed_area [expr {$::removed_area + ($f1 - $f0) * double([$::site getHeight]) / $dbu / $dbu}]
            set orient [lindex $fill 4]
            odb::dbInst_destroy [$block findInst $name]
        }
    }
    set ::runs [lreplace $::runs $index $index]
    if {[llength $kept_before]} { lappend ::runs [list $y $kept_before] }
    if {[llength $kept_after]} { lappend ::runs [list $y $kept_after] }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}


# Hold delay taken back where a late input's window allows: the procedures of the trim stages
#
# A late input's path is a port buffer and hold cells into its first register (or a tile pin at
# the top). Hold repair pads these paths in steps of one cell, and the first rounds aim past the
# last one, so some paths meet hold at FF by 10 ps or more while they miss setup at SS. The trim
# times each corner in a session of its own, as the sign-off does (trim_measure), lets
# flow/trim_window.py pick for each such path the cells to remove or to make faster, and applies
# the picks to the routed layout (trim_apply).

# Cells that a trim may make of a path's buffers: LVT only (record Speed grade closure)
set trim_targets {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}

# One line per input port of the patterns: its worst path's slack, and each buffer on the path
# with its delay, its cell and whether it drives this path alone. For each buffer that drives
# this path alone, the path's slack is timed again with the cell made each of trim_targets in
# turn ('alt' lines: the change of slack, ps), so that the picks count the cell's new load on
# the cell before it and its new edge into the cell after it.
proc trim_measure {patterns delay out_file} {
    global trim_targets
    set block [ord::get_db_block]
    set out [open $out_file w]
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] ne "input"} continue
        set path [find_timing_paths -from $port -path_delay $delay]
        if {$path eq ""} continue
        set name [get_full_name $port]
        puts $out "bit $name [format %.2f [get_property $path slack]]"
        set slack [get_property $path slack]
        set previous ""
        set trials {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set pin_name [get_full_name $pin]
            if {$previous ne ""} {
                lassign $previous last_name last_arrival
                set at [string last / $pin_name]
                set inst_name [string range $pin_name 0 [expr {$at - 1}]]
                if {$at > 0 && [string range $last_name 0 [expr {[string last / $last_name] - 1}]] eq $inst_name} {
                    set inst [$block findInst $inst_name]
                    if {$inst ne "NULL"} {
                        set master [[$inst getMaster] getName]
                        if {[regexp {^(BUF|HB)} $master]} {
                            set output [$inst findITerm Y]
                            set loads 0
                            foreach iterm [[$output getNet] getITerms] { if {[$iterm isInputSignal]} { incr loads } }
                            incr loads [llength [[$output getNet] getBTerms]]
                            set input_net [[$inst findITerm A] getNet]
                            set at_port [expr {[llength [$input_net getBTerms]] > 0}]
                            # span of the net that the cell drives (half perimeter, um)
                            set xs {}
                            set ys {}
                            foreach iterm [[$output getNet] getITerms] {
                                lassign [[$iterm getInst] getLocation] x y
                                lappend xs $x
                                lappend ys $y
                            }
                            set dbu [$block getDbUnitsPerMicron]
                            set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
                                ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
                            puts $out "cell $name $inst_name $master [format %.2f [expr {$arrival - $last_arrival}]] $loads $at_port [format %.1f $span]"
                            if {$loads == 1} { lappend trials [list $inst_name $master] }
                        }
                    }
                }
            }
            set previous [list $pin_name $arrival]
        }
        foreach trial $trials {
            lassign $trial inst_name master
            set inst [get_cells $inst_name]
            foreach target $trim_targets {
                if {$target eq $master} continue
                replace_cell $inst [get_lib_cells */$target]
                set again [find_timing_paths -from $port -path_delay $delay]
                replace_cell $inst [get_lib_cells */$master]
                if {$again eq ""} { error "trim: no path from $name with $inst_name as $target" }
                puts $out "alt $name $inst_name $target [format %.2f [expr {[get_property $again slack] - $slack}]]"
            }
        }
    }
    close $out
}

# Applies a file of picks: 'remove INST' joins the cell's loads to its input net, 'resize INST CELL'
# changes its cell. Returns the count of each.
proc trim_apply {edits_file} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set removed 0
    set resized 0
    set in [open $edits_file]
    foreach line [split [read $in] \n] {
        if {[string trim $line] eq ""} continue
        lassign $line verb inst_name master
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "trim: no instance $inst_name" }
        switch -- $verb {
            remove {
                set input_net [[$inst findITerm A] getNet]
                set output_net [[$inst findITerm Y] getNet]
                if {[llength [$output_net getBTerms]]} { error "trim: $inst_name drives a port" }
                set loads {}
                foreach iterm [$output_net getITerms] {
                    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
                }
                foreach iterm $loads { $iterm disconnect; $iterm connect $input_net }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output_net
                incr removed
            }
            resize {
                set new [$db findMaster $master]
                if {$new eq "NULL"} { error "trim: no cell $master" }
                $inst swapMaster $new
                incr resized
            }
            default { error "trim: unknown pick '$line'" }
        }
    }
    close $in
    return [list $removed $resized]
}

# Times each candidate of trim_window.py exactly, with both corners loaded (SS for setup, FF for
# hold): lines 'cand PORT INDEX INST:CELL,...' in, lines 'base PORT SETUP HOLD' and
# 'combo PORT INDEX SETUP HOLD' (slack, ps) out. Each candidate's cells are put back after it.
proc trim_check {cands_file out_file} {
    set in [open $cands_file]
    set order {}
    set cands {}
    foreach line [split [read $in] \n] {
        if {[string trim $line] eq ""} continue
        lassign $line word port index changes
        if {$word ne "cand" || $changes eq ""} { error "trim: candidate line not understood: $line" }
        if {![dict exists $cands $port]} { lappend order $port }
        dict lappend cands $port [list $index [split $changes ,]]
    }
    close $in
    set out [open $out_file w]
    foreach port $order {
        set pin [get_ports $port]
        puts $out "base $port [join [trim_slacks $pin]]"
        foreach cand [dict get $cands $port] {
            lassign $cand index changes
            set undo {}
            foreach change $changes {
                lassign [split $change :] inst_name master
                set inst [get_cells $inst_name]
                lappend undo [list $inst [get_property $inst ref_name]]
                replace_cell $inst [lindex [get_lib_cells */$master] 0]
            }
            puts $out "combo $port $index [join [trim_slacks $pin]]"
            foreach item $undo { replace_cell [lindex $item 0] [lindex [get_lib_cells */[lindex $item 1]] 0] }
        }
    }
    close $out
}

# Setup slack at SS and hold slack at FF of a port's worst paths (ps)
proc trim_slacks {port} {
    set slow [find_timing_paths -from $port -path_delay max -corner SS]
    set fast [find_timing_paths -from $port -path_delay min -corner FF]
    if {$slow eq "" || $fast eq ""} { error "trim: no path from [get_full_name $port]" }
    list [format %.2f [get_property $slow slack]] [format %.2f [get_property $fast slack]]
}

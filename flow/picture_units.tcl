# Unit colours and legend for the layout pictures

# Highlight groups of the GUI, as drawn
array set group_colour {
    0 #00ff00   1 #ffff00   2 #00ffff   3 #ff00ff
    4 #ff0000   7 #4040ff   8 #ffa500
}

# Highlight each instance in the group of the first pattern that its name matches. Synthesis
# leaves most gates unnamed (_1234_, and remap* after timing repair), so each unnamed cell
# takes the group that most of its neighbours have, ring by ring out from the named cells.
# Nets of more than 16 pins (clock, reset, scan enable) link units that are far apart, so
# they are not followed.
proc colour_units {units} {
    set block [ord::get_db_block]
    set group [dict create]
    set unnamed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^(_[0-9]+_|remap[0-9]+)$} $name]} {
            lappend unnamed $inst
            continue
        }
        foreach {pattern unit} $units {
            if {[string match $pattern $name]} {
                dict set group $name $unit
                break
            }
        }
    }

    set neighbours [dict create]
    foreach inst $unnamed {
        set names {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > 16} continue
            foreach other [$net getITerms] {
                lappend names [[$other getInst] getName]
            }
        }
        dict set neighbours [$inst getName] $names
    }

    set rings 0
    while {[dict size $neighbours] > 0} {
        set found {}
        dict for {name names} $neighbours {
            set votes [dict create]
            foreach other $names {
                if {[dict exists $group $other]} { dict incr votes [dict get $group $other] }
            }
            set best -1
            set most 0
            dict for {unit count} $votes {
                if {$count > $most} { set best $unit; set most $count }
            }
            if {$best >= 0} { lappend found $name $best }
        }
        if {[llength $found] == 0} break
        foreach {name unit} $found {
            dict set group $name $unit
            dict unset neighbours $name
        }
        incr rings
    }

    set count [dict create]
    dict for {name unit} $group {
        gui::highlight_inst $name $unit
        dict incr count $unit
    }
    puts "picture: [llength $unnamed] unnamed cells, [dict size $neighbours] left grey after $rings rings"
    dict for {unit number} $count { puts "picture: group $unit, $number cells" }
}

# Legend as a column of labels from its top left corner in um, each label in the colour of a
# highlight group or in a colour given as #rrggbb
proc draw_legend {x y step entries} {
    foreach {colour text} $entries {
        if {[info exists ::group_colour($colour)]} { set colour $::group_colour($colour) }
        add_label -position [list $x $y] -anchor "left center" -color $colour $text
        set y [expr {$y - $step}]
    }
}

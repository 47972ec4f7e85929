# clk trunk of the top: a balanced tree down the spine column with one tap per tile
#
# The clk port sits mid-column on the east edge. From a root buffer beside
# it, two branches run to the middles of the north and south halves of the
# column, each splits into two, and each of those into two taps, one beside
# every tile's clk pin. Every tap is reached through the same cells and the
# same length of wire, so the taps stay together at every corner. A tap
# drives its tile's clk pin and the root of its region, which holds the top's
# registers beside that tile. Each region's own tree is built by the tree
# builder and then delayed by buffers until its registers meet the tile's.
# Needs top_clock_balance.tcl (pin_latency, mean_latency, tile_insertion).

set trunk_cell BUFx12f_ASAP7_75t_L
set trunk_segment 130.0

proc trunk_um {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }

# A buffer at a point, driving a new net
proc trunk_buffer {name x y input_net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::trunk_cell]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [trunk_um $x] [trunk_um $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# A run of wire from one point to another, with repeaters at most a segment apart
proc trunk_run {name x y0 y1 input_net} {
    set count [expr {max(1, int(ceil(abs($y1 - $y0) / $::trunk_segment)))}]
    set net $input_net
    for {set step 1} {$step <= $count} {incr step} {
        set y [expr {$y0 + ($y1 - $y0) * $step / double($count)}]
        set net [trunk_buffer ${name}_$step $x $y $net]
    }
    return $net
}

# Latency from the clk port to a tile's registers: its pin and the tile's own insertion delay
proc tile_register_latency {tile corner} {
    expr {[pin_latency clk $tile/clk $corner] + [tile_insertion $corner]}
}

proc build_clock_trunk {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Tap heights: the tiles' clk pins
    set tile_master [[$block findInst u_tile_0] getMaster]
    set pin_box [[lindex [[$tile_master findMTerm clk] getMPins] 0] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set column_east 0
    for {set k 0} {$k < 8} {incr k} {
        set tile [$block findInst u_tile_$k]
        set tap_y($k) [expr {[lindex [$tile getLocation] 1] / double($dbu) + $pin_y}]
        set column_east [expr {max($column_east, double([[$tile getBBox] xMax]) / $dbu)}]
    }
    # The trunk runs down the middle of the spine column, clear of the tiles, whose
    # abstracts the router's extraction and the sign-off's read differently
    set die_east [expr {double([[$block getDieArea] xMax]) / $dbu}]
    set x [expr {($column_east + $die_east) / 2.0}]

    # Root beside the port
    set port [$block findBTerm clk]
    set port_box [$port getBBox]
    set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
    set clk_net [$port getNet]
    set sinks [lmap iterm [$clk_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set root [trunk_buffer clk_trunk_root [expr {double([$port_box xMin]) / $dbu - 3.0}] $root_y $clk_net]

    # Halves, quarters and taps
    foreach {half first} {north 0 south 4} {
        set half_y [expr {($tap_y($first) + $tap_y([expr {$first + 3}])) / 2.0}]
        set half_net [trunk_run clk_trunk_$half $x $root_y $half_y $root]
        foreach pair [list $first [expr {$first + 2}]] {
            set pair_y [expr {($tap_y($pair) + $tap_y([expr {$pair + 1}])) / 2.0}]
            set pair_net [trunk_run clk_trunk_pair_$pair $x $half_y $pair_y $half_net]
            foreach k [list $pair [expr {$pair + 1}]] {
                set tap_net($k) [trunk_run clk_tap_$k $x $pair_y $tap_y($k) $pair_net]
            }
        }
    }

    # Each tap drives its tile, and the plain registers and the clock gates
    # of its region through a root each
    for {set k 0} {$k < 8} {incr k} {
        [[$block findInst u_tile_$k] findITerm clk] disconnect
        [[$block findInst u_tile_$k] findITerm clk] connect $tap_net($k)
        set plain_net($k) [trunk_buffer clk_plain_$k [expr {$x + 3.0}] $tap_y($k) $tap_net($k)]
        set gate_net($k) [trunk_buffer clk_gates_$k [expr {$x + 3.0}] [expr {$tap_y($k) + 1.0}] $tap_net($k)]
    }

    # Every other clk sink joins the region of the tile that its outputs
    # reach, so that a path into a tile shares the trunk down to its tap and
    # the derates on that part cancel. Sinks that reach no tile join the
    # region of the nearest tap.
    set moved 0
    set by_fanout 0
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        # A watermark register reaches three tiles alike: of the tiles that share the most of
        # its fanout, the nearest tap takes it, since a far one gave its leaf 100 ps of wire.
        set candidates [driven_tile $inst]
        if {![llength $candidates]} {
            set candidates {0 1 2 3 4 5 6 7}
        } else {
            incr by_fanout
        }
        set y [expr {double([lindex [$inst getLocation] 1]) / $dbu}]
        set region [lindex $candidates 0]
        foreach k $candidates {
            if {abs($y - $tap_y($k)) < abs($y - $tap_y($region))} { set region $k }
        }
        $iterm disconnect
        if {[string match ICG* [[$inst getMaster] getName]]} {
            $iterm connect $gate_net($region)
        } else {
            $iterm connect $plain_net($region)
        }
        incr moved
    }
    puts "clk trunk: [llength [get_cells clk_trunk*]] trunk buffers, $moved registers and clock gates moved to 8 regions, $by_fanout of them by the tile they drive"
}

# The tiles whose pins most of a register's fanout reaches, through logic
# but not through other registers; for a clock gate, those of its registers
proc driven_tile {inst} {
    set master [[$inst getMaster] getName]
    set starts {}
    if {[string match ICG* $master]} {
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} { lappend starts [$load getInst] }
        }
    } else {
        set starts [list $inst]
    }
    set counts [dict create]
    set seen [dict create]
    set nets {}
    foreach start $starts {
        foreach out [$start getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
    }
    set visits 0
    while {[llength $nets] && $visits < 400} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        incr visits
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set load_inst [$load getInst]
            set load_master [$load_inst getMaster]
            if {[$load_master isBlock]} {
                dict incr counts [$load_inst getName]
            } elseif {![$load_master isSequential] && ![string match ICG* [$load_master getName]]} {
                foreach out [$load_inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    set most 0
    dict for {tile count} $counts { set most [expr {max($most, $count)}] }
    set best {}
    dict for {tile count} $counts {
        if {$count == $most} { lappend best [string range $tile [string length u_tile_] end] }
    }
    return $best
}

# Nets for the tree builder: the regions' roots and every clock gate's output
proc region_clock_nets {} {
    set block [ord::get_db_block]
    set nets {}
    for {set k 0} {$k < 8} {incr k} { lappend nets clk_plain_${k}_out clk_gates_${k}_out }
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        lappend nets [[[$inst findITerm GCLK] getNet] getName]
    }
    return $nets
}

# Clock pins of the registers below a region root, through buffers and clock gates
proc region_registers {root_net} {
    set block [ord::get_db_block]
    set found {}
    set nets [list [$block findNet $root_net]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match ICG* $master]} {
                foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend nets [$out getNet] } }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend found [$inst getName]/CLK
            }
        }
    }
    return $found
}

# Clock gates below a region root, through the tree's buffers
proc region_gates {root_net} {
    set found {}
    set nets [list [[ord::get_db_block] findNet $root_net]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend found [$inst getName]
            } elseif {[string match BUF* $master]} {
                foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend nets [$out getNet] } }
            }
        }
    }
    return $found
}

# Delay buffers ahead of one load pin until a measured gap closes
proc delay_pin {name pin gap_script {cell ""}} {
    set inst [get_cells [file dirname $pin]]
    set location [lindex [[[ord::get_db_block] findInst [get_full_name $inst]] getLocation]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set place [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
    delay_until $name [list -load_pins [get_pins $pin]] $place $gap_script $cell
}

# Each group of a region's registers, the plain ones and those of each clock
# gate, is delayed until it meets the tile's registers. The groups come out
# of the tree builder 30 to 130 ps early at SS. Delay buffers of the smallest
# drive leave at most half of their 15 ps step.
set region_delay_cell BUFx2_ASAP7_75t_L

proc balance_regions {corner} {
    set added 0
    for {set k 0} {$k < 8} {incr k} {
        set groups [list [list clk_plain_$k clk_plain_$k/A [region_registers clk_plain_${k}_out]]]
        set index 0
        foreach gate [region_gates clk_gates_${k}_out] {
            set gated_net [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]
            lappend groups [list clk_gate_${k}_[incr index] $gate/CLK [region_registers [$gated_net getName]]]
        }
        foreach group $groups {
            lassign $group name pin ::group_pins
            if {![llength $::group_pins]} continue
            incr added [delay_pin $name $pin \
                "expr {\[tile_register_latency u_tile_$k $corner\] - \[mean_latency clk \$::group_pins $corner\]}" \
                $::region_delay_cell]
        }
    }
    return $added
}

# Taps, tiles and regions at one corner
proc trunk_report {corner} {
    set lines [list [format "%s: tap, tile registers, region registers (ps)" $corner]]
    for {set k 0} {$k < 8} {incr k} {
        set pins [concat [region_registers clk_plain_${k}_out] [region_registers clk_gates_${k}_out]]
        lappend lines [format "  %d: %6.1f %6.1f %6.1f (%d registers)" $k [pin_latency clk u_tile_$k/clk $corner] \
            [tile_register_latency u_tile_$k $corner] [mean_latency clk $pins $corner] [llength $pins]]
    }
    join $lines \n
}

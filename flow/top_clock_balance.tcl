# Latency matching of axi_clk to clk, and the tiles' alignment with the top's registers

set chain_cell BUFx4_ASAP7_75t_L

proc clock_pin {pin} {
    get_pins [get_full_name [$pin instance]]/CLK
}

proc is_top_register {pin} {
    if {[catch {get_full_name [$pin instance]} name] || $name eq ""} { return 0 }
    expr {![get_property [$pin instance] is_macro] && [llength [get_pins -quiet $name/CLK]] == 1}
}

# Clock pins of the top registers at one end (start or end) of the paths that match some options
proc path_registers {side args} {
    set found {}
    foreach path [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 16] {
        set pin [$path $side]
        if {[is_top_register $pin]} { dict set found [get_full_name [clock_pin $pin]] 1 }
    }
    dict keys $found
}

# Rising-edge arrival of a clock at a pin, midway between early and late, in ps
proc pin_latency {clock pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no arrival of $clock at $pin"
    }
    expr {($early + $late) / 2.0}
}

proc mean_latency {clock pins corner} {
    if {![llength $pins]} { error "no registers to measure $clock at" }
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [pin_latency $clock $pin $corner]}] }
    expr {$sum / [llength $pins]}
}

# The tile's own insertion delay at a corner: the middle of its model's
# shortest and longest clock tree path, read at a pin slew of 40 ps.
proc tile_insertion {corner} {
    set file [open $::views/stitch_tile_$corner.lib]
    set text [read $file]
    close $file
    set slews {}
    regexp {lu_table_template\(template_3\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> slews
    set sum 0.0
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]+)"\)}]
        if {![regexp $pattern $text -> values]} {
            error "no ${kind}_clock_tree_path in the tile's model at $corner"
        }
        set values [split $values ,]
        if {[llength $slews] == 0} {
            set value [lindex $values 0]
        } else {
            set slews [split $slews ,]
            set value [lindex $values end]
            for {set i 1} {$i < [llength $slews]} {incr i} {
                if {[lindex $slews $i] >= 40.0} {
                    set x0 [lindex $slews [expr {$i - 1}]]
                    set x1 [lindex $slews $i]
                    set y0 [lindex $values [expr {$i - 1}]]
                    set y1 [lindex $values $i]
                    set value [expr {$y0 + ($y1 - $y0) * (40.0 - $x0) / ($x1 - $x0)}]
                    break
                }
            }
        }
        set sum [expr {$sum + $value}]
    }
    expr {$sum / 2.0}
}

# Buffers go in front of the load pins, or after a net's driver, one at a
# time, until the measured gap closes to within half a buffer's delay.
proc delay_until {name insert_args place gap_script {cell ""}} {
    if {$cell eq ""} { set cell $::chain_cell }
    set added 0
    set step 20.0
    set gap [uplevel #0 $gap_script]
    while {$gap > $step / 2 && $added < 48} {
        insert_buffer {*}$insert_args -buffer_cell $cell -location $place \
            -buffer_name ${name}_delay -net_name ${name}_delayed
        incr added
        estimate_parasitics -placement
        set before $gap
        set gap [uplevel #0 $gap_script]
        set step [expr {max(5.0, $before - $gap)}]
    }
    puts [format "%s: %d delay buffers, %.1f ps left" $name $added $gap]
    return $added
}

proc crossing_registers {} {
    set ::crossing_clk [lsort -unique [concat \
        [path_registers endpoint -from [get_clocks axi_clk] -to [get_clocks clk]] \
        [path_registers startpoint -from [get_clocks clk] -to [get_clocks axi_clk]]]]
    set ::crossing_axi [lsort -unique [concat \
        [path_registers startpoint -from [get_clocks axi_clk] -to [get_clocks clk]] \
        [path_registers endpoint -from [get_clocks clk] -to [get_clocks axi_clk]]]]
}

# The axi_clk tree has about a hundred registers beside its port and comes out
# some 500 ps shorter than clk's, which spans the die. Buffers go in at its
# root until its registers see clk's latency at the crossing registers. We
# measure on placement parasitics, because global-route parasitics put the
# clk trunks about 150 ps later than extraction does, while the short axi_clk
# tree hardly moves.
proc balance_axi_clk {corner} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    crossing_registers
    set port [$block findBTerm axi_clk]
    set box [$port getBBox]
    set place [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu - 3.0}]]
    delay_until axi_clk [list -net [[$port getNet] getName]] $place \
        "expr {\[mean_latency clk \$::crossing_clk $corner\] - \[mean_latency axi_clk \$::crossing_axi $corner\]}"
}

# The tiles' registers (clock pin and insertion) against the mean of the top's own
proc tile_alignment {corner} {
    set pins [lmap pin [all_registers -clock clk -clock_pins] {
        expr {[is_top_register $pin] ? [get_full_name $pin] : [continue]}
    }]
    set mean [mean_latency clk $pins $corner]
    set insertion [tile_insertion $corner]
    set lines [list [format "%s: top registers %.1f ps, tile insertion %.1f ps" $corner $mean $insertion]]
    for {set k 0} {$k < 8} {incr k} {
        set pin [pin_latency clk u_tile_$k/clk $corner]
        lappend lines [format "  u_tile_%d: pin %.1f, registers %.1f, %+.1f against the top" $k $pin [expr {$pin + $insertion}] \
            [expr {$pin + $insertion - $mean}]]
    }
    join $lines \n
}

# Latency at the crossing registers and the worst paths between the clocks, at both corners
proc crossing_report {} {
    crossing_registers
    set lines [list "corner  clk at crossing  axi_clk at crossing  setup clk>axi  setup axi>clk  hold clk>axi  hold axi>clk (ps)"]
    foreach corner {SS FF} {
        set slacks {}
        foreach delay {max min} {
            foreach {from to} {clk axi_clk axi_clk clk} {
                set path [lindex [find_timing_paths -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] -corner $corner] 0]
                lappend slacks [expr {$path eq "" ? "none" : [format %.1f [expr {[$path slack] * 1e12}]]}]
            }
        }
        lappend lines [format "%-6s  %15.1f  %19.1f  %13s  %13s  %12s  %12s" $corner \
            [mean_latency clk $::crossing_clk $corner] [mean_latency axi_clk $::crossing_axi $corner] {*}$slacks]
    }
    join $lines \n
}

# On the routed top, after the clk tree has been evened out: buffers join the
# axi_clk delay chain until the crossing registers see the two clocks within
# half a buffer at the fast corner, where the crossing paths' hold is judged.
# The gap is read on extracted parasitics, and the buffers go in at once, each
# read as one chain buffer's mean delay. Returns the number put in.
proc chain_step {corner} {
    set delays {}
    foreach inst [get_cells -quiet axi_clk_delay*] {
        set name [get_full_name $inst]
        lappend delays [expr {[pin_latency axi_clk $name/Y $corner] - [pin_latency axi_clk $name/A $corner]}]
    }
    if {[llength $delays] == 0} { error "the axi_clk delay chain has no buffers to measure" }
    expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}
}

proc axi_clk_gap {corner} {
    crossing_registers
    expr {[mean_latency clk $::crossing_clk $corner] - [mean_latency axi_clk $::crossing_axi $corner]}
}

proc plan_axi_clk_trim {corner} {
    set gap [axi_clk_gap $corner]
    set step [chain_step $corner]
    set count [expr {max(0, int(round($gap / $step)))}]
    puts [format "axi_clk at the crossing registers, %s: %.1f ps behind clk, %.1f ps a chain buffer, %d to add" $corner $gap $step $count]
    return $count
}

proc add_axi_clk_buffers {count} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port [$block findBTerm axi_clk]
    set box [$port getBBox]
    set place [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu - 3.0}]]
    for {set k 0} {$k < $count} {incr k} {
        set net [[$port getNet] getName]
        insert_buffer -net $net -buffer_cell $::chain_cell -location $place \
            -buffer_name axi_clk_delay -net_name axi_clk_delayed
    }
    # The port's net now ends at the first new buffer: its old wire goes
    if {$count} {
        set wire [[$port getNet] getWire]
        if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
    }
}

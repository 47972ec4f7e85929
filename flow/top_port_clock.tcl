# Port registers against the clock's mean arrival, on the routed top
#
# Sign-off holds the registers on port paths to within 50 ps of the mean
# clock arrival of the top's registers at every corner. The routed clk tree
# has branches whose delay is mostly wire: they scale less from the slow to
# the fast corner than branches of buffers, so a leaf that is balanced at SS
# can be late at FF. Such a leaf of port registers is lifted by one level:
# its buffer takes its input from the net ahead of the buffer that drives it,
# which takes that buffer's delay off at both corners. A leaf is lifted only
# where the lift brings it within the bound at both corners.
# Needs top_clock_balance.tcl (pin_latency, is_top_register) and parasitics.

# Registers that take a port input or drive a port output, as clock pins
proc port_register_clock_pins {} {
    set inputs [lmap port [all_inputs -no_clocks] {
        expr {[get_full_name $port] in {test_mode scan_en} || [string match scan_in* [get_full_name $port]] ? [continue] : $port}
    }]
    set outputs [lmap port [all_outputs] { expr {[string match scan_out* [get_full_name $port]] ? [continue] : $port} }]
    set clocked [dict create]
    foreach pin [top_register_clock_pins] { dict set clocked $pin 1 }
    set found {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {[is_top_register $pin]} { dict set found [get_full_name [clock_pin $pin]] 1 }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        if {[is_top_register $pin]} { dict set found [get_full_name [clock_pin $pin]] 1 }
    }
    lmap pin [dict keys $found] { expr {[dict exists $clocked $pin] ? $pin : [continue]} }
}

proc top_register_clock_pins {} {
    lmap pin [all_registers -clock clk -clock_pins] { expr {[is_top_register $pin] ? [get_full_name $pin] : [continue]} }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return $iterm } }
    return ""
}

# The late leaves that a lift brings within the bound: {buffer input, net above}
proc plan_port_leaf_lifts {bound} {
    set block [ord::get_db_block]
    set all [top_register_clock_pins]
    set mean [dict create]
    foreach corner {SS FF} { dict set mean $corner [mean_latency clk $all $corner] }
    set leaves {}
    foreach pin [port_register_clock_pins] {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $pin
    }
    set lifts {}
    dict for {leaf pins} $leaves {
        set net [$block findNet $leaf]
        set leaf_driver [net_driver $net]
        if {$leaf_driver eq ""} continue
        set buffer [$leaf_driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        set buffer_input [input_iterm $buffer]
        set upper [$buffer_input getNet]
        set upper_driver [net_driver $upper]
        if {$upper_driver eq ""} continue
        set stage [$upper_driver getInst]
        if {![string match BUF* [[$stage getMaster] getName]]} continue
        set above [[input_iterm $stage] getNet]
        set lift 1
        set line "leaf [$net getName] ([llength $pins] port registers):"
        foreach corner {SS FF} {
            set excess [expr {[mean_latency clk $pins $corner] - [dict get $mean $corner]}]
            set saved [expr {[pin_latency clk [$buffer getName]/[[$buffer_input getMTerm] getName] $corner] \
                - [pin_latency clk [$stage getName]/[[[input_iterm $stage] getMTerm] getName] $corner]}]
            append line [format " %s %+.1f ps, lift %.1f ps" $corner $excess $saved]
            dict set excess_at $corner $excess
            dict set after $corner [expr {$excess - $saved}]
        }
        set late [expr {max([dict get $excess_at SS], [dict get $excess_at FF]) > $bound}]
        set fits [expr {abs([dict get $after SS]) < $bound && abs([dict get $after FF]) < $bound}]
        if {!$late} continue
        if {!$fits} { puts "$line; left, since a lift would not fit"; continue }
        puts "$line; to be lifted above [$stage getName]"
        lappend lifts [list $buffer_input $above]
    }
    return $lifts
}

# Reconnects each lifted leaf buffer, and drops the wires of the nets that it
# leaves and joins, for the router to draw again. Returns the number lifted.
proc apply_port_leaf_lifts {lifts} {
    set nets {}
    foreach lift $lifts {
        lassign $lift iterm above
        lappend nets [$iterm getNet] $above
        $iterm disconnect
        $iterm connect $above
    }
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
    }
    llength $lifts
}

# Scan chains put in clock-leaf order once the clock tree is built
#
# A chain that steps between leaves of the tree sees their skew on every
# link, and hold repair then buffers the link. Each chain keeps its own flops
# and ends. Its flops are gathered by the net at their clock pins, a leaf or a
# gated branch, in the order in which the chain first reaches each leaf, and
# taken nearest first inside a leaf, so only the steps between leaves remain.

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# Repair may have put buffers or inverter pairs between a flop and the next
proc is_plain_buffer {inst} {
    string match {[BI][UN][FV]*} [[$inst getMaster] getName]
}

# The scan input pins and the scan output port that a net reaches, through buffers and inverters
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} { lappend found [list port $port] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_plain_buffer $inst] && ![[$inst getMaster] isBlock]} {
                foreach out [$inst getITerms] { if {[$out isOutputSignal]} { lappend nets [$out getNet] } }
            }
        }
    }
    return $found
}

# Flops of one chain in shift order, and the nets that feed its head and its port
proc trace_chain {in_name out_name} {
    set block [ord::get_db_block]
    set head_net [[$block findBTerm $in_name] getNet]

    set flops {}
    set net $head_net
    while 1 {
        set next [lsearch -all -inline -index 0 [scan_loads $net] flop]
        if {[llength $next] != 1} break
        set flop [lindex $next 0 1]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
        if {[llength $flops] > 1000000} { error "chain from $in_name does not end" }
    }
    set ends [lsearch -all -inline -index 0 [scan_loads $net] port]
    if {$out_name ni [lmap end $ends { [lindex $end 1] getName }]} {
        set seen [lmap load [scan_loads $net] { list [lindex $load 0] [[lindex $load 1] getName] }]
        error "chain from $in_name does not reach $out_name: after [llength $flops] flops, net [$net getName] reaches {$seen}"
    }
    if {![llength $flops]} { error "chain from $in_name has no flops" }
    return $flops
}

# Head net: the net that feeds the chain's first SI pin now
proc si_net {flop} {
    [$flop findITerm SI] getNet
}

# Output port's feed: the port itself, or the input of its port buffer
proc out_feed {out_name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $out_name]
    set net [$port getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_plain_buffer [$driver getInst]]} {
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return [list iterm $iterm] } }
    }
    return [list port $port]
}

proc order_by_leaf {flops} {
    set leaves {}
    foreach flop $flops {
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set ordered {}
    set last [scan_centre [lindex $flops 0]]
    dict for {leaf members} $leaves {
        while {[llength $members]} {
            lassign $last x y
            set best 0
            set best_distance inf
            set index 0
            foreach flop $members {
                lassign [scan_centre $flop] fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$distance < $best_distance} { set best $index; set best_distance $distance }
                incr index
            }
            set flop [lindex $members $best]
            set members [lreplace $members $best $best]
            lappend ordered $flop
            set last [scan_centre $flop]
        }
    }
    return [list $ordered [dict size $leaves]]
}

# Reconnects a chain in the new order. Buffers left without loads go.
proc restitch_chain {in_name out_name ordered head_net} {
    set block [ord::get_db_block]
    set freed {}
    set previous $head_net
    foreach flop $ordered {
        set si [$flop findITerm SI]
        set old [$si getNet]
        if {$old ne $previous} {
            $si disconnect
            $si connect $previous
            lappend freed $old
        }
        set previous [[$flop findITerm QN] getNet]
    }
    lassign [out_feed $out_name] kind feed
    set old [$feed getNet]
    if {$old ne $previous} {
        $feed disconnect
        $feed connect $previous
        lappend freed $old
    }

    # Scan-only buffers without loads
    set removed 0
    foreach net [lsort -unique $freed] {
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads]} break
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![is_plain_buffer [$driver getInst]]} break
            set inst [$driver getInst]
            set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
            set upper [$input getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set net $upper
        }
    }
    return $removed
}

# Every chain of a list of {scan input, scan output} port pairs
proc order_scan_chains {pairs} {
    foreach pair $pairs {
        lassign $pair in_name out_name
        if {![regexp {\[(\d+)\]$} $in_name -> chain]} { error "scan input $in_name has no chain index" }
        set flops [trace_chain $in_name $out_name]
        set head_net [si_net [lindex $flops 0]]
        lassign [order_by_leaf $flops] ordered leaves
        set removed [restitch_chain $in_name $out_name $ordered $head_net]
        set check [trace_chain $in_name $out_name]
        if {[llength $check] != [llength $flops]} {
            error "chain $in_name: [llength $check] flops after ordering, [llength $flops] before"
        }
        puts "chain $chain: [llength $check] flops"
        puts "  $in_name to $out_name: $leaves clock nets, $removed scan buffers removed"
    }
}

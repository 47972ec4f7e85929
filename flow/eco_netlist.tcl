# ECO netlist: the held-cycle logic added to the released routed top
#
# The two new modules are synthesised on their own, and their cells are put
# into the released database with their pins joined to released registers:
# a register's value comes from a new inverter on its QN net, and the
# read-data registers get the merge at their D pins. Nothing of the released
# logic is replaced, so its read multiplexer and decoder stay as they are.

source flow/eco_setup.tcl
load_eco_stage start
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file delete $eco_build/touched_nets.txt
set touched {}

# Released registers by name, without the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set registers [regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}] $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} { error "no released register $name" }
    dict get $::registers $name
}

# A structural netlist of one module: its ports and its cells
proc read_cell_netlist {path} {
    set file [open $path]
    set text [read $file]
    close $file
    regsub -all {/\*.*?\*/} $text {} text
    set ports [dict create]
    foreach {all direction range high low name} [regexp -all -inline {(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $text] {
        if {$range eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit $low} {$bit <= $high} {incr bit} { dict set ports "$name\[$bit\]" $direction }
        }
    }
    set cells {}
    foreach {all master name body} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(((?:\s*\.\w+\([^()]*\)\s*,?)+)\s*\);} $text] {
        set pins {}
        foreach {pin_all pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $body] { lappend pins $pin $net }
        lappend cells [list $master [string trimleft $name \\] $pins]
    }
    set expected [regexp -all -line {^\s*\w+_ASAP7_75t_\w\s} $text]
    if {![llength $cells] || [llength $cells] != $expected} { error "$path: [llength $cells] cells read of $expected" }
    list $ports $cells
}

# Value of a released register: an inverter on its QN net, one per register
set q_nets [dict create]
proc register_value {name} {
    if {[dict exists $::q_nets $name]} { return [dict get $::q_nets $name] }
    set flop [register $name]
    set qn [[$flop findITerm QN] getNet]
    set label [regsub -all {[^A-Za-z0-9]+} [lindex [split $name .] end] _]
    # A held bit drives the first stretch of the column
    set master [expr {[string match *status* $name] ? "INVx4_ASAP7_75t_R" : "INVx2_ASAP7_75t_R"}]
    set inst [odb::dbInst_create $::block [$::db findMaster $master] eco_value_$label]
    [$inst findITerm A] connect $qn
    set net [odb::dbNet_create $::block eco_value_${label}_net]
    [$inst findITerm Y] connect $net
    lassign [inst_centre $flop] x y
    $inst setLocation [eco_um $x] [eco_um $y]
    $inst setPlacementStatus PLACED
    lappend ::touched [$qn getName]
    dict set ::q_nets $name $net
    return $net
}

# Whether a pin's cell reaches a flop's own D pin through a few gates
proc feeds_own_d {iterm flop} {
    set target [$flop findITerm D]
    set insts [list [$iterm getInst]]
    for {set level 0} {$level < 4} {incr level} {
        set next {}
        foreach inst $insts {
            if {[[$inst getMaster] isSequential]} continue
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                foreach load [[$out getNet] getITerms] {
                    if {$load eq $target} { return 1 }
                    if {[$load isInputSignal]} { lappend next [$load getInst] }
                }
            }
        }
        set insts [lsort -unique $next]
    }
    return 0
}

# The loads of a register's value that the decode reads, each with the
# polarity it expects (0 for QN, 1 for Q). Scan inputs, the ECO's own cells
# and the register's own hold path keep the raw value. A buffer or inverter
# that feeds both the hold path and the decode is looked through, and its
# decode loads are taken one by one.
proc is_plain {inst} {
    string match {[BI][UN][FV]*} [[$inst getMaster] getName]
}
proc logic_loads {flop {net ""} {polarity 0}} {
    if {$net eq ""} { set net [[$flop findITerm QN] getNet] }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} continue
        if {[string match eco_* [$inst getName]]} continue
        if {![feeds_own_d $iterm $flop]} {
            lappend loads [list $iterm $polarity]
            continue
        }
        if {![is_plain $inst]} {
            puts "[$flop getName]: [$inst getName] keeps the raw value for the register's own hold"
            continue
        }
        set out [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? $pin : [continue]} }] 0]
        set next [expr {[string match INV* [[$inst getMaster] getName]] ? 1 - $polarity : $polarity}]
        lappend loads {*}[logic_loads $flop [$out getNet] $next]
    }
    return $loads
}

# One module's cells, with each port bit bound as a list in 'bindings':
#   value REG   input: the value of a released register
#   d REG       input: what now drives REG's D pin; output: drives REG's D pin
#   seen REG    output: replaces REG's value at its logic loads
#   net NAME    a released or an ECO net by name
proc add_module {path prefix flop_prefix bindings} {
    lassign [read_cell_netlist $path] ports cells
    set nets [dict create]
    dict for {port direction} $ports {
        if {![dict exists $bindings $port]} { error "$path: port $port is not bound" }
        lassign [dict get $bindings $port] kind name
        switch $kind {
            value { dict set nets $port [register_value $name] }
            net {
                set net [$::block findNet $name]
                if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
                dict set nets $port $net
                lappend ::touched $name
            }
            d {
                set pin [[register $name] findITerm D]
                if {$direction eq "input"} {
                    dict set nets $port [$pin getNet]
                    lappend ::touched [[$pin getNet] getName]
                } else {
                    set label [regsub -all {[^A-Za-z0-9]+} [lindex [split $name .] end] _]
                    set net [odb::dbNet_create $::block eco_next_${label}_net]
                    $pin disconnect
                    $pin connect $net
                    dict set nets $port $net
                }
            }
            seen {
                set flop [register $name]
                set label [regsub -all {[^A-Za-z0-9]+} [lindex [split $name .] end] _]
                set net [odb::dbNet_create $::block eco_seen_${label}_net]
                set inverted [odb::dbNet_create $::block eco_seen_${label}_inverted_net]
                set inst [odb::dbInst_create $::block [$::db findMaster INVx2_ASAP7_75t_R] eco_seen_$label]
                [$inst findITerm A] connect $net
                [$inst findITerm Y] connect $inverted
                lassign [inst_centre $flop] x y
                $inst setLocation [eco_um $x] [eco_um $y]
                $inst setPlacementStatus PLACED
                lappend ::touched [[[$flop findITerm QN] getNet] getName]
                set inverted_loads 0
                foreach pair [logic_loads $flop] {
                    lassign $pair load polarity
                    lappend ::touched [[$load getNet] getName]
                    $load disconnect
                    if {$polarity} {
                        $load connect $net
                    } else {
                        $load connect $inverted
                        incr inverted_loads
                    }
                    puts "[$flop getName]: [[$load getInst] getName].[[$load getMTerm] getName] reads the decode's view"
                }
                if {!$inverted_loads} {
                    odb::dbInst_destroy $inst
                    odb::dbNet_destroy $inverted
                }
                dict set nets $port $net
            }
            default { error "$path: port $port has an unknown binding $kind" }
        }
    }

    # Cells, the flops as scan flops under their RTL names
    set added 0
    foreach cell $cells {
        lassign $cell master name pins
        if {[string match DFFHQN* $master]} {
            set inst_name $flop_prefix[string map {[ \\[ ] \\]} $name]
            set master SDFHx1_ASAP7_75t_R
        } else {
            set inst_name ${prefix}[string trim $name _]
        }
        set master_ref [$::db findMaster $master]
        if {$master_ref eq "NULL"} { error "$path: no cell $master" }
        set inst [odb::dbInst_create $::block $master_ref $inst_name]
        if {$inst eq "NULL"} { error "$path: could not add $inst_name" }
        foreach {pin net_name} $pins {
            if {[dict exists $nets $net_name]} {
                set net [dict get $nets $net_name]
            } else {
                set net [odb::dbNet_create $::block ${prefix}net_[regsub -all {[^A-Za-z0-9]+} [string trim $net_name _] _]]
                dict set nets $net_name $net
            }
            [$inst findITerm $pin] connect $net
        }
        incr added
    }
    puts "[file tail $path]: $added cells added"
}

# Core side: the counter beside the register file
set file_regs u_axi_regs.u_register_file
set bindings [dict create]
dict set bindings clk {net eco_clk}
dict set bindings rst_n [list net [[[[$block findInst u_regs_copy.u_bypass.u_select] findITerm Y] getNet] getName]]
for {set tile 0} {$tile < 8} {incr tile} {
    dict set bindings "status_held\[$tile\]" [list value "$file_regs.status\[[expr {4 * $tile + 1}]\]"]
}
foreach port {req ack write} { dict set bindings $port [list value $file_regs.$port] }
dict set bindings index_low [list value "$file_regs.index\[0\]"]
dict set bindings access_held {net eco_access_held}
for {set bit 0} {$bit < 3} {incr bit} { dict set bindings "wdata\[$bit\]" [list value "$file_regs.wdata\[$bit\]"] }
for {set bit 0} {$bit < 4} {incr bit} { dict set bindings "wstrb\[$bit\]" [list value "$file_regs.wstrb\[$bit\]"] }
for {set bit 0} {$bit < 32} {incr bit} {
    dict set bindings "read_kept\[$bit\]" [list d "$file_regs.access_rdata\[$bit\]"]
    dict set bindings "read_next\[$bit\]" [list d "$file_regs.access_rdata\[$bit\]"]
}
add_module $eco_build/held_counter.v eco_counter_ "$file_regs.u_held_counter." $bindings

# AXI side: the address view next to the address registers
set axi_regs u_axi_regs.u_axi_interface
set bindings [dict create]
foreach channel {aw ar} {
    for {set bit 0} {$bit < 10} {incr bit} {
        dict set bindings "${channel}_addr\[$bit\]" [list value "$axi_regs.${channel}_addr\[$bit\]"]
    }
    dict set bindings "${channel}_seen\[1\]" [list seen "$axi_regs.${channel}_addr\[5\]"]
    dict set bindings "${channel}_seen\[0\]" [list seen "$axi_regs.${channel}_addr\[4\]"]
}
dict set bindings access_write [list value $axi_regs.access_write]
dict set bindings access_held {net eco_access_held}
add_module $eco_build/held_address.v eco_address_ "$axi_regs.u_held_address." $bindings

# Inverters that nothing reads: bits the synthesised module does not use
foreach {name net} $q_nets {
    if {[llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]] == 0} {
        set inst [[$net getFirstOutput] getInst]
        puts "unread value of $name removed"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        dict unset q_nets $name
    }
}

# Repeaters up the column
# Each held bit starts at its tile's STATUS register, up to 620 um south of
# the counter, so it gets a buffer about every 90 um on the way. They run
# 8 um west of the clk trunk, because wires beside the trunk slowed the
# taps by their coupling, and inputs into the tiles lost 2 ps of hold.
set repeater_step 90.0
set repeater_x 110.0
set counter_x 118.0
set counter_y 945.0
set repeaters 0
for {set tile 0} {$tile < 8} {incr tile} {
    set name "$file_regs.status\[[expr {4 * $tile + 1}]\]"
    set net [dict get $q_nets $name]
    set source [[$net getFirstOutput] getInst]
    lassign [inst_centre $source] x y
    set count [expr {int(floor(($counter_y - $y) / $repeater_step))}]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set driven $net
    for {set step 1} {$step <= $count} {incr step} {
        set inst [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_R] eco_held_repeater_${tile}_$step]
        set next [odb::dbNet_create $block eco_held_repeater_${tile}_${step}_net]
        [$inst findITerm A] connect $driven
        [$inst findITerm Y] connect $next
        set ry [expr {$y + ($counter_y - $y) * $step / double($count + 1)}]
        $inst setLocation [eco_um $repeater_x] [eco_um $ry]
        $inst setPlacementStatus PLACED
        set driven $next
        incr repeaters
    }
    foreach load $loads {
        $load disconnect
        $load connect $driven
    }
}
puts "held bits: $repeaters repeaters"

# Starting places: registers' neighbours where they have them, the counter beside the register file
set new_cells [lmap inst [$block getInsts] {
    expr {[$inst getPlacementStatus] eq "NONE" ? $inst : [continue]}
}]
foreach inst $new_cells {
    if {[string match eco_address_* [$inst getName]] || [string match *u_held_address.* [$inst getName]]} {
        $inst setLocation [eco_um 106.0] [eco_um 963.0]
    } else {
        $inst setLocation [eco_um $counter_x] [eco_um $counter_y]
    }
    $inst setPlacementStatus PLACED
}

# Every net of a new cell counts as touched
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match eco_* $name] && ![string match *u_held_* $name]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend touched [[$iterm getNet] getName] }
    }
}
set touched [lsort -unique $touched]
add_touched $touched
global_connect

set out [open $reports/eco_1_netlist.txt w]
puts $out "cells added: [llength [lmap inst [$block getInsts] { expr {[string match eco_* [$inst getName]] || [string match *u_held_* [$inst getName]] ? 1 : [continue]} }]]"
puts $out "repeaters: $repeaters"
puts $out "register values read: [dict size $q_nets]"
puts $out "nets touched: [llength $touched]"
close $out
puts [exec cat $reports/eco_1_netlist.txt]
save_eco_stage eco_1_netlist

# Top scan chains 32 to 35, stitched by location after global placement

source flow/top_setup.tcl
load_stage 3_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

# Chains by domain
set flops {clk {} axi_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $port]} { error "scan flop [$inst getName] is clocked from '$port'" }
    dict lappend flops $port $inst
}
puts "scan: [llength [dict get $flops clk]] flops on clk, [llength [dict get $flops axi_clk]] on axi_clk"

# Order by location: 10 um bands from north to south, west to east and back
proc by_location {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {-$y / (10 * $::dbu)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# The clk flops split into three chains of equal length from north to south.
# The ports between two chains move to the split on the east edge, clear of
# the other east pins, so that each chain ends next to its scan_out.
set clk_flops [by_location [dict get $flops clk]]
set share [expr {int(ceil([llength $clk_flops] / 3.0))}]
set chains [dict create \
    32 [lrange $clk_flops 0 [expr {$share - 1}]] \
    33 [lrange $clk_flops $share [expr {2 * $share - 1}]] \
    34 [lrange $clk_flops [expr {2 * $share}] end] \
    35 [by_location [dict get $flops axi_clk]]]

set east [[$block getDieArea] xMax]
set east_pins {}
foreach port [$block getBTerms] {
    set box [$port getBBox]
    if {[$box xMax] == $east} { lappend east_pins [expr {([$box yMin] + [$box yMax]) / 2}] }
}
proc clear_of {y pins} {
    foreach other $pins { if {abs($other - $y) < $::dbu} { return 0 } }
    return 1
}
foreach {chain ports} {32 {scan_out[32] scan_in[33]} 33 {scan_out[33] scan_in[34]}} {
    set y [lindex [[lindex [dict get $chains $chain] end] getLocation] 1]
    foreach port $ports {
        while {![clear_of $y $east_pins]} { set y [expr {$y + $dbu}] }
        place_pin -pin_name $port -layer M4 -location "[expr {$east / double($dbu) - 0.1}] [expr {double($y) / $dbu}]" \
            -pin_size "0.2 0.024" -force_to_die_boundary
        lappend east_pins $y
        set y [expr {$y + $dbu / 2}]
    }
}

# A buffer beside each scan port, driving from one net into another
proc add_buffer {name from to port} {
    set inst [odb::dbInst_create $::block $::buffer $name]
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $to
    set box [$port getBBox]
    $inst setLocation [expr {min([$box xMin], [[$::block getCoreArea] xMax] - 2 * $::dbu)}] [$box yMin]
    $inst setPlacementStatus PLACED
}

# The tie cell and buffer that held an unused scan output low go with it
proc drop_unread {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set inst [[$net getFirstOutput] getInst]
        set input [lindex [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0]
        set next [expr {$input eq "" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

dict for {chain insts} $chains {
    if {![llength $insts]} { error "scan chain $chain has no flops" }

    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set net_in [$port_in getNet]
    if {$net_in eq "NULL"} {
        set net_in [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port_in connect $net_in
    }
    set previous [odb::dbNet_create $block scan_chain_${chain}_in]
    add_buffer scan_in_${chain}_buffer $net_in $previous $port_in

    foreach inst $insts {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_chain_${chain}_[$inst getId]]
            [$inst findITerm QN] connect $previous
        }
    }

    set port_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$port_out getNet]
    $port_out disconnect
    drop_unread $old
    set net_out [odb::dbNet_create $block scan_chain_${chain}_out]
    $port_out connect $net_out
    add_buffer scan_out_${chain}_buffer $previous $net_out $port_out
    puts "scan: chain $chain, [llength $insts] flops"
}

global_connect
save_stage 4_scan

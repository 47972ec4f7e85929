# ECO clock branch and scan: the new flops on a leaf of the register file's
# region, and into the nearest clk chain as one run

source flow/eco_setup.tcl
source flow/scan_order.tcl
load_eco_stage eco_2_place
set block [ord::get_db_block]
set db [ord::get_db]
build_fill_runs

set flops [lmap inst [$block getInsts] {
    expr {[is_new $inst] && [[$inst getMaster] isSequential] ? $inst : [continue]}
}]
set cx 0.0
set cy 0.0
foreach flop $flops {
    lassign [inst_centre $flop] x y
    set cx [expr {$cx + $x / [llength $flops]}]
    set cy [expr {$cy + $y / [llength $flops]}]
}

# Clock branch
# The leaf buffer nearest the new flops among those of region 0, which
# clocks the register file, is copied onto the same parent net, so the new
# leaf sees the region's root delay and the same buffer.
set best ""
set best_distance inf
foreach inst [$block getInsts] {
    set clk_pin [$inst findITerm CLK]
    if {$clk_pin eq "NULL" || [is_new $inst] || ![[$inst getMaster] isSequential]} continue
    set net [$clk_pin getNet]
    if {$net eq "NULL" || ![string match clknet_leaf_*_clk_plain_0_out [$net getName]]} continue
    lassign [inst_centre $inst] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$distance < $best_distance} { set best_distance $distance; set best $net }
}
set sibling [[$best getFirstOutput] getInst]
set parent [[lindex [lmap iterm [$sibling getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
set leaf [odb::dbInst_create $block [$sibling getMaster] eco_clk_leaf]
[$leaf findITerm A] connect $parent
set leaf_net [$block findNet eco_clk]
$leaf_net setSigType CLOCK
[$leaf findITerm Y] connect $leaf_net
take_room $leaf $cx $cy
puts "clock: eco_clk_leaf ([[$sibling getMaster] getName]) beside [$sibling getName] on [$parent getName], [llength $flops] flops"
add_touched [list [$parent getName] eco_clk]

# Scan
# The chain is cut where it steps from one clock leaf to the next nearest
# the new flops, so the chain stays in leaf order, and the new flops go in
# there, nearest first.
set chains {{scan_in[32] scan_out[32]} {scan_in[33] scan_out[33]} {scan_in[34] scan_out[34]}}
set best ""
set best_cost inf
foreach chain $chains {
    lassign $chain in_name out_name
    set members [trace_chain $in_name $out_name]
    for {set k 0} {$k < [llength $members] - 1} {incr k} {
        set from [lindex $members $k]
        set to [lindex $members [expr {$k + 1}]]
        if {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} continue
        lassign [inst_centre $from] fx fy
        lassign [inst_centre $to] tx ty
        set cost [expr {abs($fx - $cx) + abs($fy - $cy) + abs($tx - $cx) + abs($ty - $cy)}]
        if {$cost < $best_cost} { set best_cost $cost; set best [list $chain $from $to [llength $members]] }
    }
}
lassign $best chain from to length
# The new flops' scan enable gets a buffer of its own, since the 37 extra
# loads took the enable net past the slew limit
set se_net [[$from findITerm SE] getNet]
set se_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] eco_scan_enable]
[$se_buffer findITerm A] connect $se_net
set se_branch [odb::dbNet_create $block eco_scan_enable_net]
[$se_buffer findITerm Y] connect $se_branch
take_room $se_buffer $cx $cy
add_touched [list [$se_net getName] eco_scan_enable_net]
set si_pin [$to findITerm SI]
set previous [$si_pin getNet]
set order {}
set left $flops
lassign [inst_centre $from] lx ly
while {[llength $left]} {
    set pick 0
    set pick_distance inf
    set index 0
    foreach flop $left {
        lassign [inst_centre $flop] x y
        set distance [expr {abs($x - $lx) + abs($y - $ly)}]
        if {$distance < $pick_distance} { set pick $index; set pick_distance $distance }
        incr index
    }
    set flop [lindex $left $pick]
    set left [lreplace $left $pick $pick]
    lappend order $flop
    lassign [inst_centre $flop] lx ly
}
foreach flop $order {
    [$flop findITerm SE] connect $se_branch
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
}
$si_pin disconnect
$si_pin connect $previous
add_touched [list [$previous getName] [[$si_pin getNet] getName]]
lassign $chain in_name out_name
set new_length [llength [trace_chain $in_name $out_name]]
if {$new_length != $length + [llength $flops]} { error "chain $in_name has $new_length flops, not [expr {$length + [llength $flops]}]" }
puts "scan: [llength $flops] flops into the chain from $in_name, after [$from getName], now $new_length flops"

# Every chain of the top's own, as the scan check reads them
for {set chain 32} {$chain <= 35} {incr chain} {
    puts "scan: chain $chain, [llength [trace_chain "scan_in\[$chain\]" "scan_out\[$chain\]"]] flops"
}

check_placement -verbose
global_connect
set out [open $reports/eco_3_clock.txt w]
puts $out "clock leaf: eco_clk_leaf ([[$sibling getMaster] getName]) on [$parent getName], beside [$sibling getName]"
puts $out "scan: [llength $flops] flops into the chain from $in_name after [$from getName]; $length to $new_length flops"
puts $out "fill removed: [llength $removed]"
close $out
set out [open $reports/eco_3_fill_removed.txt w]
puts $out [join $removed "\n"]
close $out
save_eco_stage eco_3_clock

# Tile clock tree, then setup and hold repair on the built tree
source flow/tile_settings.tcl
source flow/tile_back_settings.tcl
set build $::env(TILE_BUILD)
set reports $::env(TILE_REPORTS)
set_thread_count $::env(THREADS)

# Slow corner for setup, fast corner for hold
define_corners SS FF
foreach lib $::env(TILE_LIBS) { read_liberty -corner SS $lib }
foreach lib $::env(TILE_LIBS_FF) { read_liberty -corner FF $lib }
read_db $build/placed.odb
read_sdc $::env(TILE_SDC)
source $platform/setRC.tcl
set_dont_use $::env(TILE_DONT_USE)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Clock gates in LVT at twice the drive. The RTL's gate is the kit's RVT cell, whose slow
# corner takes a larger share of every gated register's insertion delay than the LVT tree.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] eq "ICGx1_ASAP7_75t_R"} { $gate swapMaster $gate_master }
}

# Clock gates at the centre of their registers
# A 320-bit entry spans every lane band, so its gate belongs mid-core, not beside the entry's
# control logic where placement left it. Each subtree then starts in the middle of its loads.
set block [ord::get_db_block]
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} continue
    set box [$gate getBBox]
    $gate setLocation \
        [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$box getDX] / 2}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$box getDY] / 2}]
}
detailed_placement
check_placement

# Scan chains by clock gate
# Before the tree, the net at a flop's clock pin is its gate's output, so each chain walks one
# entry at a time. The leaves that it then steps between hang below the same gate, and the path
# they share takes most of the derated difference off the link's hold check.
source flow/scan_order.tcl
set scan_pairs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend scan_pairs [list "scan_in\[$chain\]" "scan_out\[$chain\]"] }
order_scan_chains $scan_pairs

# The platform prices clock wires at the thin layers' resistance. The tree is routed on M4 to
# M6, so we estimate it with M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Clock tree
# Clock-pin slew is held to 60 ps at the typical corner. 60 ps at the slow corner leaves room
# for that, and the skew bound keeps the tree from spending skew on data paths.
source tools/cts_bounds.tcl
source tools/hold_repair.tcl
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    {*}[cts_bounds $cts_max_skew $cts_max_slew]
set_propagated_clock [all_clocks]

# Scan chains in leaf order
order_scan_chains $scan_pairs

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The first registers of the late west inputs in LVT (record Speed grade closure: the store
# responses' window between setup at SS and hold at FF)
set swapped 0
foreach pin [get_pins -quiet [get_fanout -from [get_ports $lvt_first_register_inputs] -endpoints_only -flat]] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} continue
    set name [[$inst getMaster] getName]
    if {[regexp {^(SDFH.*)_ASAP7_75t_R$} $name -> base]} {
        $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
        incr swapped
    }
}
puts "first registers of late west inputs in LVT: $swapped"
estimate_parasitics -placement

file mkdir $reports
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_worst_slack -max -digits 1 > $reports/cts_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/cts_before_repair.txt

# Setup, then hold with a small margin at both corners
repair_design
repair_timing -setup
hold_cells_begin
repair_hold $hold_margin
hold_cells_end
detailed_placement
check_placement
global_connect

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/cts_hold.txt
report_clock_skew -digits 1 >> $reports/cts_skew.txt
report_worst_slack -max -digits 1 > $reports/cts_summary.txt
report_worst_slack -min -digits 1 >> $reports/cts_summary.txt
report_tns -digits 1 >> $reports/cts_summary.txt
report_design_area >> $reports/cts_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

write_db $build/cts.odb

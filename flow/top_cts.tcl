# Top clock trees: the clk trunk and its regions, axi_clk matched to clk at
# the crossing registers, then setup and hold repair

source flow/top_back_setup.tcl
source flow/top_clock_balance.tcl
source flow/top_clock_trunk.tcl
load_stage 5_detail

# Port buffers
# Every port that switches must have a buffer of its own, and placement
# repair took out the buffers of three AXI inputs. Those go back in, and the
# port nets are then kept as they are. Unread inputs and test_mode, which is
# held in every mode, need none. The clock ports stay free for the trees and
# the axi_clk delay chain.
set port_nets {}
foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {[$port getSigType] ne "SIGNAL" || $name in {clk axi_clk}} continue
    set net [$port getNet]
    set loads [lmap load [$net getITerms] { [[$load getInst] getMaster] getName }]
    if {[$port getIoType] eq "INPUT" && $name ne "test_mode" && [llength $loads] > 0
            && !([llength $loads] == 1 && [string match BUF* [lindex $loads 0]])} {
        insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_input -net_name port_input_net
        puts "port buffer put back at $name"
    }
    lappend port_nets [$net getName]
}
detailed_placement
set_dont_touch [get_nets $port_nets]
estimate_parasitics -placement

# Clock gates in LVT at twice the drive, as in the tile
foreach gate [[ord::get_db_block] getInsts] {
    if {[[$gate getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        $gate swapMaster [[ord::get_db] findMaster $top_clock_gate_cell]
    }
}
detailed_placement

# clk trunk, taps and region roots
build_clock_trunk
detailed_placement

# Trees of the regions, the clock gates and axi_clk
# The trunk is left as built, since only the nets listed get a tree.
source tools/cts_bounds.tcl
source tools/hold_repair.tcl
set axi_net [[[ord::get_db_block] findBTerm axi_clk] getNet]
clock_tree_synthesis \
    -clk_nets [concat [region_clock_nets] [$axi_net getName]] \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list $cts_buffers \
    {*}[cts_bounds $cts_max_skew $cts_max_slew]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir $reports
report_clock_skew -digits 1 > $reports/6_cts_skew.txt

# The top's own scan chains in leaf order
source flow/scan_order.tcl
order_scan_chains {{scan_in[32] scan_out[32]} {scan_in[33] scan_out[33]} {scan_in[34] scan_out[34]} {scan_in[35] scan_out[35]}}

# Regions to their tiles, then the axi_clk delay chain
balance_regions SS
balance_axi_clk SS
detailed_placement

# Port budgets count from the mean arrival of the built trees
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/6_cts_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/6_cts_before_repair.txt

# Setup, then hold with a small margin at both corners
repair_design
repair_timing -setup -skip_pin_swap
hold_cells_begin
repair_hold $hold_margin
hold_cells_end
detailed_placement
optimize_mirroring
check_placement
global_connect

# Reports
estimate_parasitics -placement
set out [open $reports/6_cts_crossing.txt w]
puts $out "axi_clk delay chain: [llength [get_cells axi_clk_delay*]] buffers"
puts $out "region delay buffers: [llength [get_cells clk_*_delay*]]"
puts $out [trunk_report SS]
puts $out [trunk_report FF]
puts $out [crossing_report]
puts $out [tile_alignment SS]
puts $out [tile_alignment FF]
close $out
report_clock_skew -digits 1 >> $reports/6_cts_skew.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/6_cts_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/6_cts_hold.txt
report_worst_slack -max -digits 1 > $reports/6_cts_summary.txt
report_worst_slack -min -digits 1 >> $reports/6_cts_summary.txt
report_tns -digits 1 >> $reports/6_cts_summary.txt
report_design_area >> $reports/6_cts_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_cts_electrical.txt

save_stage 6_cts

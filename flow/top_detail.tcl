# Top detailed placement and placed timing

source flow/top_setup.tcl
load_stage 4_scan

detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at SS, by sizing alone
# Under ideal clocks the repair buffered 8,000 nets at once for some forty late ends, most of
# them on paths that met. Buffers wait for the repair behind the clock tree, which times the
# real clocks and buffers only where sizing could not close.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_buffering
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set reports $top_build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/5_detail_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/5_detail_hold.rpt
report_cell_usage > $reports/5_detail_cells.rpt

# Summary: own cells leave out the tiles, taps and the ends of rows
set own_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr own_cells
}
set summary [open $reports/5_detail_summary.txt w]
puts $summary [format "worst setup slack %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $summary [format "total negative slack %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $summary [format "worst hold slack %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $summary "own cells $own_cells"
close $summary

global_connect
save_stage 5_detail
write_verilog $top_build/5_detail.v

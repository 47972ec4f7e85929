# Top setup and hold repair on the sign-off's own extraction
#
# The router's extraction reads single nets up to 30% apart from the sign-off's, both ways, and
# the top's hold paths read 5 to 20 ps better on it (record Hold at the top against the
# sign-off's extraction). The last repair therefore times the routed top on a SPEF that the
# sign-off's extractor wrote, with the constraints read after it, so that the port budgets
# count from the register that the sign-off picks. The routed repair before it leaves hold alone.
# Two rounds run, each on a fresh extraction, since the cells of the first are not in its SPEF
# and cost up to 10 ps of setup once routed.

source flow/top_back_setup.tcl
set round $::env(HOLD_ROUND)
set from [lindex {7_repair 7_hold1} [expr {$round - 1}]]
load_stage $from
source $::env(TOP_ROUTED_REPAIR)
read_spef $top_build/${from}_signoff_rc.spef
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

file mkdir $reports
report_worst_slack -max -digits 1 > $reports/7_hold${round}_before.txt
report_worst_slack -min -digits 1 >> $reports/7_hold${round}_before.txt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $reports/7_hold${round}_before.txt

global_route -start_incremental
repair_timing -setup -setup_margin $signoff_setup_margin -skip_pin_swap
source tools/hold_repair.tcl
hold_cells_begin
repair_hold $signoff_hold_margin
hold_cells_end
detailed_placement
global_route -end_incremental
detailed_route {*}[routed_route_args] -verbose 0
global_connect
report_worst_slack -max -digits 1 > $reports/7_hold${round}_after.txt
report_worst_slack -min -digits 1 >> $reports/7_hold${round}_after.txt
write_db $top_build/7_hold$round.odb
write_def $top_build/7_hold$round.def

# Last top hold round, with the fast corner alone
#
# The port budgets count from the register nearest the mean clock arrival, and which register
# that is depends on the corners in the session. With both corners loaded it was one in link 5,
# beside tile 5, whose shared clock path took 25 ps off the hold check of tile 5's seg_data
# outputs. The sign-off and flat timing load one corner at a time and pick one in link 2, and 35
# of those outputs then read -0.6 ps in the router's timer (record Port budgets and the corners
# of a session). This round sees the budgets as they stand at FF alone.

set ::env(TOP_CORNERS) FF
source flow/top_back_setup.tcl
load_stage 7_hold2
source $::env(TOP_ROUTED_REPAIR)
read_spef $top_build/7_hold2_signoff_rc.spef
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

file mkdir $reports
report_worst_slack -min -digits 1 > $reports/7_hold3_before.txt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $reports/7_hold3_before.txt

global_route -start_incremental
source tools/hold_repair.tcl
hold_cells_begin
repair_hold $fast_hold_margin
hold_cells_end
detailed_placement
global_route -end_incremental
detailed_route {*}[routed_route_args] -verbose 0
global_connect
report_worst_slack -max -digits 1 > $reports/7_hold3_after.txt
report_worst_slack -min -digits 1 >> $reports/7_hold3_after.txt
write_db $top_build/7_hold3.odb
write_def $top_build/7_hold3.def

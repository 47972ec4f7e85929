# Tile global route, repair on its parasitics, detailed route
source flow/tile_settings.tcl
source flow/tile_back_settings.tcl
set build $::env(TILE_BUILD)
set reports $::env(TILE_REPORTS)
set_thread_count $::env(THREADS)

define_corners SS FF
foreach lib $::env(TILE_LIBS) { read_liberty -corner SS $lib }
foreach lib $::env(TILE_LIBS_FF) { read_liberty -corner FF $lib }
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(TILE_DONT_USE)
source tools/hold_repair.tcl

# Signals on M2 to M6 and the tree on M4 to M6. M1 is left to the cells' pins and rails.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $global_route_adjustment

# Global route
file mkdir $reports
global_route -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/groute_before_repair.txt
report_tns -digits 1 >> $reports/groute_before_repair.txt

# Repair on global-route parasitics
global_route -start_incremental
repair_design
repair_timing -setup
hold_cells_begin
repair_hold $hold_margin
hold_cells_end
detailed_placement
check_placement
global_connect
global_route -end_incremental -verbose -congestion_report_file $reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/groute_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/groute_hold.txt
report_worst_slack -max -digits 1 > $reports/groute_summary.txt
report_worst_slack -min -digits 1 >> $reports/groute_summary.txt
report_tns -digits 1 >> $reports/groute_summary.txt
report_design_area >> $reports/groute_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
write_db $build/groute.odb

# Detailed route
detailed_route \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $reports/route_drc.rpt \
    -verbose 1
write_db $build/routed.odb
write_def $build/routed.def

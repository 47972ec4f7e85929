# Tile hold repair on the sign-off's own extraction
#
# The router's extraction reads the tile's hold paths a few picoseconds better than the
# sign-off's (record Hold at the top against the sign-off's extraction), and the tile's last
# hold repair ran on global-route parasitics. The routed tile is therefore timed on a SPEF that
# the sign-off's extractor wrote, with the constraints read after it, and hold is repaired to
# the same 6 ps as at the top before the new cells are routed.
source flow/tile_settings.tcl
source flow/tile_back_settings.tcl
set build $::env(TILE_BUILD)
set reports $::env(TILE_REPORTS)
set_thread_count $::env(THREADS)

define_corners SS FF
foreach lib $::env(TILE_LIBS) { read_liberty -corner SS $lib }
foreach lib $::env(TILE_LIBS_FF) { read_liberty -corner FF $lib }
read_db $build/routed.odb
source $platform/setRC.tcl
set_dont_use $::env(TILE_DONT_USE)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_spef $build/routed_signoff_rc.spef
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

file mkdir $reports
report_worst_slack -max -digits 1 > $reports/hold_before.txt
report_worst_slack -min -digits 1 >> $reports/hold_before.txt

global_route -start_incremental
source tools/hold_repair.tcl
hold_cells_begin
repair_hold $signoff_hold_margin
hold_cells_end
detailed_placement
check_placement
global_connect
global_route -end_incremental
detailed_route \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $reports/hold_route_drc.rpt \
    -verbose 1
report_worst_slack -max -digits 1 > $reports/hold_after.txt
report_worst_slack -min -digits 1 >> $reports/hold_after.txt
write_db $build/hold.odb
write_def $build/hold.def

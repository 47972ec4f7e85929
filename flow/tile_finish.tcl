# Tile fill, routing check, extracted timing and the final database
source flow/tile_settings.tcl
source flow/tile_back_settings.tcl
set build $::env(TILE_BUILD)
set reports $::env(TILE_REPORTS)
set_thread_count $::env(THREADS)

define_corners SS FF
foreach lib $::env(TILE_LIBS) { read_liberty -corner SS $lib }
foreach lib $::env(TILE_LIBS_FF) { read_liberty -corner FF $lib }
read_db $build/trim.odb
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Fill
filler_placement $fill_cells
global_connect
check_placement

# Routing check
# The check must find nothing once the fill is in, because the fill's M1 shapes sit under the
# routed wires.
file mkdir $reports
drt::check_drc -output_file $reports/final_drc.rpt
set file [open $reports/final_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
if {$markers} { error "$markers routing violations, see $reports/final_drc.rpt" }

# Final database, written ahead of extraction
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Extracted timing, slow and fast corner
source flow/via_resistance.tcl
vias_for_extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
# The port budgets count from the register nearest the mean arrival, picked on these parasitics
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/final_hold.txt
report_clock_skew -digits 1 > $reports/final_skew.txt
report_worst_slack -max -digits 1 > $reports/final_summary.txt
report_worst_slack -min -digits 1 >> $reports/final_summary.txt
report_tns -digits 1 >> $reports/final_summary.txt
report_design_area >> $reports/final_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt

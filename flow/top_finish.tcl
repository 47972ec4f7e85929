# Top fill, routing check, final database and extracted timing

source flow/top_back_setup.tcl
source flow/top_clock_balance.tcl
load_stage 7_trim

# Fill
filler_placement $fill_cells
global_connect
check_placement

# Routing check
# Fill goes in under routed wires, so the router's checker runs once more on the filled top.
file mkdir $reports
detailed_route -check_only -output_drc $reports/8_final_drc.rpt
set markers 0
if {[file exists $reports/8_final_drc.rpt]} {
    set file [open $reports/8_final_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
if {$markers} { error "$markers routing violations, see $reports/8_final_drc.rpt" }

# Final database, written ahead of extraction
write_db $top_build/final.odb
write_def $top_build/final.def
write_verilog $top_build/final.v

# Extracted timing at both corners
source flow/via_resistance.tcl
vias_for_extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top_build/final.spef
read_spef $top_build/final.spef
# The port budgets count from the register nearest the mean arrival, picked on these parasitics
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/8_final_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/8_final_hold.txt
report_clock_skew -digits 1 > $reports/8_final_skew.txt
report_worst_slack -max -digits 1 > $reports/8_final_summary.txt
report_worst_slack -min -digits 1 >> $reports/8_final_summary.txt
report_tns -digits 1 >> $reports/8_final_summary.txt
report_design_area >> $reports/8_final_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_final_electrical.txt
set out [open $reports/8_final_crossing.txt w]
puts $out [crossing_report]
puts $out [tile_alignment SS]
puts $out [tile_alignment FF]
close $out

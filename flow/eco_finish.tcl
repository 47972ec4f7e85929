# ECO fill, routing check, final database and extracted timing

source flow/eco_setup.tcl
source flow/top_clock_balance.tcl
load_eco_stage eco_5_repair

# Fill, in the gaps beside the new cells only, since everything else is still filled
filler_placement $fill_cells
global_connect
check_placement

detailed_route -check_only -output_drc $reports/eco_final_drc.rpt
set markers 0
if {[file exists $reports/eco_final_drc.rpt]} {
    set file [open $reports/eco_final_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
if {$markers} { error "$markers routing violations, see $reports/eco_final_drc.rpt" }

write_db $eco_build/final.odb
write_def $eco_build/final.def
write_verilog $eco_build/final.v

# Extracted timing at both corners
source flow/via_resistance.tcl
vias_for_extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/final.spef
read_spef $eco_build/final.spef
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/eco_final_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_final_hold.txt
set new_pins [get_pins -hierarchical -filter "full_name =~ eco_* || full_name =~ *u_held_*" *]
report_checks -path_delay max -through $new_pins -group_path_count 5 -digits 1 > $reports/eco_final_new_setup.txt
report_checks -path_delay min -through $new_pins -group_path_count 5 -digits 1 > $reports/eco_final_new_hold.txt
report_clock_skew -digits 1 > $reports/eco_final_skew.txt
report_worst_slack -max -digits 1 > $reports/8_final_summary.txt
report_worst_slack -min -digits 1 >> $reports/8_final_summary.txt
report_tns -digits 1 >> $reports/8_final_summary.txt
report_design_area >> $reports/8_final_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_final_electrical.txt
set out [open $reports/eco_final_crossing.txt w]
puts $out [crossing_report]
puts $out [tile_alignment SS]
puts $out [tile_alignment FF]
close $out

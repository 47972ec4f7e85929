# Top setup and hold repair on the sign-off's own extraction
#
# The router's extraction reads single nets up to 30% apart from the sign-off's, both ways, and
# the top's hold paths read 5 to 20 ps better on it (record Hold at the top against the
# sign-off's extraction). The last repair therefore times the routed top on a SPEF that the
# sign-off's extractor wrote, with the constraints read after it, so that the port budgets
# count from the register that the sign-off picks. The routed repair before it leaves hold alone.

source flow/top_back_setup.tcl
load_stage 7_repair
source $::env(TOP_ROUTED_REPAIR)
read_spef $top_build/7_repair_signoff_rc.spef
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Tiles' clocks against the top's registers on this extraction
# The taps and the region trees were matched on the router's extraction, on which the tiles'
# registers came within 15 ps of the top's at SS. The sign-off's reads the trunk slower and the
# region trees faster, and the tiles up to 25 ps early. Each tile's clock pin gets BUFx2 cells,
# about 15 ps each at SS, until its registers sit within half a cell of the top's mean.
source flow/top_clock_balance.tcl
set tile_delay_cell BUFx2_ASAP7_75t_R
set tile_delay_step 15.0
file mkdir $reports
set out [open $reports/7_hold_tiles.txt w]
puts $out [tile_alignment SS]
puts $out [tile_alignment FF]
global_route -start_incremental
set top_pins [lmap pin [all_registers -clock clk -clock_pins] {
    expr {[is_top_register $pin] ? [get_full_name $pin] : [continue]}
}]
set top_mean [mean_latency clk $top_pins SS]
set insertion [tile_insertion SS]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
for {set k 0} {$k < 8} {incr k} {
    set gap [expr {$top_mean - [pin_latency clk u_tile_$k/clk SS] - $insertion}]
    set count [expr {max(0, int(floor(($gap + $tile_delay_step / 2) / $tile_delay_step)))}]
    set box [[[ord::get_db_block] findInst u_tile_$k] getBBox]
    set pin_place [[[[ord::get_db_block] findInst u_tile_$k] findITerm clk] getBBox]
    set place [list [expr {double([$pin_place xMax]) / $dbu + 2.0}] [expr {double([$pin_place yMin]) / $dbu}]]
    for {set i 0} {$i < $count} {incr i} {
        insert_buffer -load_pins [get_pins u_tile_$k/clk] -buffer_cell $tile_delay_cell -location $place \
            -buffer_name clk_tap_${k}_tile_delay -net_name clk_tap_${k}_tile_delayed
    }
    puts $out [format "u_tile_%d: %.1f ps early at SS, %d delay cells" $k $gap $count]
}
close $out

report_worst_slack -max -digits 1 > $reports/7_hold_before.txt
report_worst_slack -min -digits 1 >> $reports/7_hold_before.txt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $reports/7_hold_before.txt

repair_timing -setup -setup_margin $signoff_setup_margin -skip_pin_swap
source tools/hold_repair.tcl
repair_hold $signoff_hold_margin
detailed_placement
global_route -end_incremental
detailed_route {*}[routed_route_args] -verbose 0
global_connect
report_worst_slack -max -digits 1 > $reports/7_hold_after.txt
report_worst_slack -min -digits 1 >> $reports/7_hold_after.txt
write_db $top_build/7_hold.odb

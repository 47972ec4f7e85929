# Top global route, detailed route, then repair on extracted parasitics

source flow/top_back_setup.tcl
load_stage 6_cts
set_global_routing_layer_adjustment [join $signal_layers -] $global_route_adjustment

# Global route, judged before detailed routing
file mkdir $reports
global_route -verbose -congestion_report_file $reports/7_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/7_groute_summary.txt
report_worst_slack -min -digits 1 >> $reports/7_groute_summary.txt
report_tns -digits 1 >> $reports/7_groute_summary.txt
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/7_groute_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/7_groute_hold.txt

# Slew and load repair only. Global-route parasitics put the clk trunks about
# 150 ps later than extraction does, and timing repair on them added some
# 10,000 hold buffers on the tiles' port paths that cost setup once extracted,
# so timing is repaired after detailed routing instead.
# scan_en and test_mode are constant in the functional constraints, which leaves their trees
# (built after placement) without a slew here; on routed wires the sign-off read 354 ps against
# 320 on the scan enable's tree in both modes. Their constants are lifted for this repair, as
# at placement.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement
global_connect
global_route -end_incremental -verbose -congestion_report_file $reports/7_congestion_repaired.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_groute_electrical.txt
write_db $top_build/7_groute.odb

# Detailed route
detailed_route \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $reports/7_route_drc.rpt \
    -verbose 1

# A short or two that the rounds leave is mended in place, before extraction refuses the layout.
# Where that fails, the nets at the markers lose their wires and are routed again; from the
# second attempt on, so do the nets with a pin within 5 um of a marker, since the shorts that
# stay sit where neighbouring tile pins' wires leave them no room.
proc nets_near_markers {report margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set file [open $report]
    set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $file]]
    close $file
    set names {}
    foreach {all x0 y0 x1 y1} $boxes {
        set wx0 [expr {round(($x0 - $margin) * $dbu)}]
        set wy0 [expr {round(($y0 - $margin) * $dbu)}]
        set wx1 [expr {round(($x1 + $margin) * $dbu)}]
        set wy1 [expr {round(($y1 + $margin) * $dbu)}]
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$box xMax] < $wx0 || [$box xMin] > $wx1 || [$box yMax] < $wy0 || [$box yMin] > $wy1} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                set pin [$iterm getBBox]
                if {[$pin xMax] < $wx0 || [$pin xMin] > $wx1 || [$pin yMax] < $wy0 || [$pin yMin] > $wy1} continue
                lappend names net:[$net getName]
            }
        }
    }
    return $names
}
set markers [mend_route_markers]
for {set attempt 1} {$markers && $attempt <= 3} {incr attempt} {
    detailed_route -check_only -output_drc $reports/7_route_markers_$attempt.rpt
    set file [open $reports/7_route_markers_$attempt.rpt]
    set names [regexp -all -inline {net:\S+} [read $file]]
    close $file
    if {$attempt > 1} { lappend names {*}[nets_near_markers $reports/7_route_markers_$attempt.rpt 5.0] }
    set names [lsort -unique $names]
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet [string range $name 4 end]]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route \
        -bottom_routing_layer [lindex $signal_layers 0] \
        -top_routing_layer [lindex $signal_layers 1] \
        -output_drc $reports/7_route_drc.rpt \
        -verbose 1
    set markers [mend_route_markers]
    puts "routing markers after rerouting [llength $names] nets: $markers"
}
if {$markers} { error "$markers routing markers left after mending" }

write_db $top_build/7_route.odb

# ECO routing: only the nets that the ECO touched lose their wires and are routed again

source flow/eco_setup.tcl
load_eco_stage eco_3_clock
set block [ord::get_db_block]
set_global_routing_layer_adjustment [join $signal_layers -] $global_route_adjustment

set touched [lsort -unique [read_touched]]
global_route -start_incremental
set rerouted 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "touched net $name is not in the design" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    # A pin that changes in this session marks the net for the router
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        $driver disconnect
        $driver connect $net
    }
    incr rerouted
}
global_route -end_incremental -verbose -congestion_report_file $reports/eco_4_congestion.rpt

detailed_route \
    -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $reports/eco_4_route_drc.rpt \
    -verbose 1

set unrouted [lmap name $touched {
    set net [$block findNet $name]
    expr {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1 ? $name : [continue]}
}]
if {[llength $unrouted]} { error "[llength $unrouted] touched nets have no wires, first [lindex $unrouted 0]" }
set out [open $reports/eco_4_route.txt w]
puts $out "nets routed again: $rerouted"
close $out
save_eco_stage eco_4_route

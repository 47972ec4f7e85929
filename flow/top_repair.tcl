# Top repair of the routed layout on extracted parasitics: the port
# registers' leaves and the axi_clk chain, then setup and hold

source flow/top_back_setup.tcl
source flow/top_clock_balance.tcl
source flow/top_port_clock.tcl
load_stage 7_route
set extraction_rules $platform/rcx_patterns.rules
source $::env(TOP_ROUTED_REPAIR)

# Port registers within the bound of the clock's mean at both corners, and
# axi_clk matched again to clk at the crossing registers, whose latency the
# evened-out tree has moved. Both are read on extracted parasitics and routed
# in one incremental pass.
extract_parasitics -ext_model_file $extraction_rules
write_spef $top_build/7_route.spef
read_spef $top_build/7_route.spef
set lifts [plan_port_leaf_lifts $port_skew_aim]
set trim [plan_axi_clk_trim FF]
if {[llength $lifts] || $trim} {
    global_route -start_incremental
    puts "port registers: [apply_port_leaf_lifts $lifts] leaves lifted"
    add_axi_clk_buffers $trim
    detailed_placement
    global_route -end_incremental
    detailed_route {*}[routed_route_args] -verbose 0
}

# Setup and hold, with the router's own command, kept with the tools
repair_routed_paths
write_db $top_build/7_repair.odb

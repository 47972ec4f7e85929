# Top repair of the routed layout on extracted parasitics: the axi_clk
# chain, then setup

source flow/top_back_setup.tcl
source flow/top_clock_balance.tcl
load_stage 7_route
set extraction_rules $platform/rcx_patterns.rules
source $::env(TOP_ROUTED_REPAIR)

# axi_clk matched again to clk at the crossing registers, at the fast
# corner where the crossing paths' hold is judged. The clk trunk's wires do
# not scale with the cells of the axi_clk chain, so a chain matched at SS is
# short at FF. The gap is read on extracted parasitics and the new buffers
# are routed in one incremental pass.
source flow/via_resistance.tcl
vias_for_extraction
extract_parasitics -ext_model_file $extraction_rules
write_spef $top_build/7_route.spef
read_spef $top_build/7_route.spef
set trim [plan_axi_clk_trim FF]
if {$trim} {
    global_route -start_incremental
    add_axi_clk_buffers $trim
    detailed_placement
    global_route -end_incremental
    detailed_route {*}[routed_route_args] -verbose 0
}

# Setup, with the router's own command, kept with the tools; hold follows in 7_hold
repair_routed_paths
write_db $top_build/7_repair.odb
write_def $top_build/7_repair.def

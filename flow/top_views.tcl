# Hand-off views of the routed top, one corner a session
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set views $::env(TOP_VIEWS)
set tile_views $::env(TILE_VIEWS)
set corner $::env(TOP_CORNER)
set_thread_count $::env(TOP_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $tile_views/stitch_tile.lef
foreach lib $::env(TOP_LIBS) { read_liberty $lib }
read_liberty $tile_views/stitch_tile_$corner.lib
read_db $build/final.odb

# The views' SDC has no driving cells, which would count into every arc
set ::clock_tree_built 1
read_sdc $views/views.sdc
set_propagated_clock [all_clocks]

# Extracted parasitics; the kit has one set of extraction rules for every corner
source flow/via_resistance.tcl
vias_for_extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/stitch_top_$corner.spef
read_spef $views/stitch_top_$corner.spef

write_timing_model -library_name stitch_top_$corner -cell_name stitch_top $views/stitch_top_$corner.lib

# Abstract, netlist and constraints once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/stitch_top.lef
    write_verilog $views/stitch_top.v
    write_sdc $views/stitch_top.sdc
}

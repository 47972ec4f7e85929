# Views of the routed tile for the top level, one corner a session
source flow/tile_settings.tcl
set build $::env(TILE_BUILD)
set views $::env(TILE_FINAL_VIEWS)
set corner $::env(TILE_CORNER)
set_thread_count $::env(THREADS)

foreach lib $::env(TILE_LIBS) { read_liberty $lib }
read_db $build/final.odb

# The views' SDC has no driving cell on the clock port, which would count into every arc
set ::clock_tree_built 1
read_sdc $views/views.sdc
set_propagated_clock [all_clocks]

# Parasitics from the sign-off's extractor, which reads the tile's clock tree about 24 ps faster
# at FF than the router's; views on the router's made the top balance to tiles that were early
# (record Hold at the top against the sign-off's extraction)
file copy -force $build/final_signoff_rc.spef $views/stitch_tile_$corner.spef
read_spef $views/stitch_tile_$corner.spef
set ::clock_tree_built 1
read_sdc $views/views.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name stitch_tile_$corner -cell_name stitch_tile $views/stitch_tile_$corner.lib

# Abstract, netlist and constraints once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/stitch_tile.lef
    write_verilog $views/stitch_tile.v
    write_sdc $views/stitch_tile.sdc
}

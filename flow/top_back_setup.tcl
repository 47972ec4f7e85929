# Views, corners and settings for the top's stages from the clock tree on

set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(TILE_VIEWS)
set top_build $::env(TOP_BUILD)
set reports $top_build/reports
set_thread_count $::env(TOP_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $views/stitch_tile.lef

# Slow corner for setup, fast corner for hold. The last hold round loads the fast corner alone.
set corners {SS FF}
if {[info exists ::env(TOP_CORNERS)]} { set corners $::env(TOP_CORNERS) }
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(TOP_LIBS_$corner) { read_liberty -corner $corner $lib }
    read_liberty -corner $corner $views/stitch_tile_$corner.lib
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx*}

# Routing
# Signals and the clock trees may use M7, which also crosses the tiles. M8
# and M9 carry power only.
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set global_route_adjustment 0.25

# Clock tree (ps)
set cts_max_skew 30
set cts_max_slew 50
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Repair aims this far past zero (ps). The last repair, on the sign-off's extraction, aims past
# the release's own floors of 15 ps for setup and 5 ps for hold. The router's timer reads slow
# edges on long nets faster than the sign-off's timer on the same SPEF (a credit gate into tile
# 1: +14.7 against +5.6), so setup keeps 10 ps more. Hold keeps 2 ps more, since at 6 ps the
# sign-off read +4.985 ps.
set setup_margin 0
set hold_margin 8
set signoff_setup_margin 25
set signoff_hold_margin 7
# The last hold round times FF alone, as the sign-off does, and keeps 1 ps: at 7 it padded late
# inputs that read +6.95 ps with a whole buffer (-9.4 ps of setup at SS, +5.2 ps of hold)
set fast_hold_margin 6

# Fill, widest first, in both flavours, since a filler must match the implant of its row
set fill_cells {}
foreach flavour {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$flavour }
}

# Load a stage's checkpoint with its constraints and wire values
proc load_stage {name} {
    read_db $::top_build/$name.odb
    # Settings of the router's own, kept with the tools
    if {[info exists ::env(TOP_PNR_SETTINGS)]} { source $::env(TOP_PNR_SETTINGS) }
    if {$name ne "5_detail"} { set ::clock_tree_built 1 }
    read_sdc $::env(TOP_SDC)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

proc save_stage {name} {
    write_db $::top_build/$name.odb
    write_def $::top_build/$name.def
}

# Hold repair inserts LVT buffers only: a hold delay at FF is paid again at SS, 1.95 times over
# in LVT against 2.1 to 2.6 times in RVT. The kit's delay cells stay out, since hold repair
# also resizes port buffers, and a delay cell there drives the wire to the tile with a slow edge.
proc hold_cells_begin {} {
    set_dont_use {BUF*_ASAP7_75t_R}
}
proc hold_cells_end {} {
    unset_dont_use {BUF*_ASAP7_75t_R}
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx*}
}

# Clock gate cell of the layout (the RTL instantiates the kit's ICGx1 in RVT)
set top_clock_gate_cell ICGx2_ASAP7_75t_L

# The late inputs into the tiles whose hold delay the trim takes back where setup needs it (its
# aims are in flow/top_back.mk)
set trim_inputs {store_rsp_data* seg_ready* scan_in*}

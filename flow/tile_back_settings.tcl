# Tile settings from the clock tree to the final views

# Clock tree (ps)
set cts_max_skew 40
set cts_max_slew 60

# Hold repair aims this far past zero at every corner (ps). It mends only the paths that miss
# the margin, and detailed routing then takes up to 5 ps of it.
set hold_margin 6

# The last hold repair, on the sign-off's extraction, aims this far (ps)
set signoff_hold_margin 6

# Hold repair may use the kit's delay cells, which the flow otherwise keeps out with the other
# small cells. One of them takes the place of two or three buffers on a short path.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Routing
set global_route_adjustment 0.25

# Fill, widest first, in both threshold flavours, since a gap between LVT cells takes an LVT filler
set fill_cells {}
foreach flavour {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$flavour }
}

# Hold repair inserts LVT cells only. At the store responses' pins the hold delay that a path
# needs at FF is paid again at SS, and an LVT buffer takes 1.95 times its FF delay there
# against 2.1 to 2.2 for RVT buffers and delay cells.
proc hold_cells_begin {} {
    set_dont_use {BUF*_ASAP7_75t_R HB*_ASAP7_75t_R}
    unset_dont_use $::hold_cells
}
proc hold_cells_end {} {
    set_dont_use $::hold_cells
    unset_dont_use {BUF*_ASAP7_75t_R}
    set_dont_use $::env(TILE_DONT_USE)
}

# Clock gate cell of the layout (the RTL instantiates the kit's ICGx1 in RVT)
set clock_gate_cell ICGx2_ASAP7_75t_L

# West inputs whose first registers are LVT
set lvt_first_register_inputs {store_rsp_data* seg_ready scan_in*}

# The late west inputs whose hold delay the trim takes back where setup needs it (its aims are
# in flow/tile_back.mk)
set trim_inputs {store_rsp_data* seg_ready scan_in*}

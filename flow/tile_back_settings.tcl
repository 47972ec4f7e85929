# Tile settings from the clock tree to the final views

# Clock tree (ps)
set cts_max_skew 40
set cts_max_slew 60

# Hold repair aims this far past zero at every corner (ps). It mends only the paths that miss
# the margin, and detailed routing then takes up to 5 ps of it.
set hold_margin 10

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

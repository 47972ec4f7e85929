# Tile floorplan, grid and scan settings, read by the stage scripts and check_floorplan.tcl

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Outline
set utilisation 0.54
set utilisation_tolerance 0.02
set aspect 1.2
set aspect_range {1.0 1.3}
set core_margin 1.08

# Placement adds port buffers and repairs, about 5% of the cell area on this tile
set placement_growth 0.05

# Core width and height in um, fixed so that the top's tile views, channels and M7 straps stay
# put while the RTL settles. The check holds placement to 54 +- 2 points in it; an empty list
# sizes the core from the netlist instead. Release 1.2 takes the routed tile's 5,843 um2 of
# cells and taps at 54% and height over width 1.2 (Specification, section Tile outline).
set frozen_core {94.932 113.94}

# Pins
set lane_count 32
set control_band 9.0
set pin_layers {M4 M6}
set west_lane_buses {store_rsp_data seg_data}
set east_lane_buses {xrsp_in_data xrsp_out_data}
set lane_width 10
set west_ports {fetch_* seg_* store_*}
set band_gap 0.1

# Width of the strip along the west edge that holds the west ports' own registers (um)
set port_strip_width 6.0

# Routing
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set top_routing_layer M6

# Grid
set rail_pitch 0.54
set strap_pitch 5.4
set m5_strap {width 0.12 spacing 0.072 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 offset 0.513}

# The top's M7 straps over the tile column, relative to the tile origin
set m7_pitch 10.8
set m7_first_vdd 2.7
set m7_first_vss 8.1

# Scan
set scan_chains 4
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

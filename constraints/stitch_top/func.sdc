# stitch_top, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 833 [get_ports clk]

# axi_clk is clk divided by two at the clock source, outside this block, so
# here it is a clock of its own port. Its rising edges reach the ports with
# those of clk, so both start at 0 and every path between them is timed.
create_clock -name axi_clk -period 1666 -waveform {0 833} [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Rising edges at the two ports may be up to 40 ps apart, a limit the chip's
# clock distribution must hold, so it is added to the paths between them.
foreach {launch capture} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -setup 70 -from $launch -to $capture
    set_clock_uncertainty -hold 48 -from $launch -to $capture
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Scan enable is low in functional mode, so only the functional D inputs and
# the clock gates' own enables are timed.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronisers are in use, not bypassed, in functional mode.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Fetch descriptors
set fetch_in [get_ports -filter "direction == input" fetch_*]
set_input_delay {*}$core -max 450 $fetch_in
set_input_delay {*}$core -min 0 $fetch_in
set_output_delay {*}$core -max 450 [get_ports fetch_ready*]
set_output_delay {*}$core -min 0 [get_ports fetch_ready*]

# Segments
set seg_out [get_ports -filter "direction == output" seg_*]
set_input_delay {*}$core -max 500 [get_ports seg_ready*]
set_input_delay {*}$core -min 0 [get_ports seg_ready*]
set_output_delay {*}$core -max 500 $seg_out
set_output_delay {*}$core -min 0 $seg_out

# Reference store
set_input_delay {*}$core -max 550 [get_ports store_rsp_*]
set_input_delay {*}$core -min 0 [get_ports store_rsp_*]
set_output_delay {*}$core -max 400 [get_ports store_req_*]
set_output_delay {*}$core -min 0 [get_ports store_req_*]

# Watermarks
set_input_delay {*}$core -max 400 [get_ports wm_*]
set_input_delay {*}$core -min 0 [get_ports wm_*]

# AXI4-Lite slave
set axi_in [get_ports -filter "direction == input" {axi_aw* axi_w* axi_b* axi_ar* axi_rready}]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi -max 1000 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 1000 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# Scan ports and test controls
# Chains 0 to 34 are on clk and chain 35 on axi_clk.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set clk_test_in [get_ports [concat $clk_scan_in scan_en test_mode]]
set_input_delay {*}$core -max 550 $clk_test_in
set_input_delay {*}$core -min 0 $clk_test_in
set_output_delay {*}$core -max 500 [get_ports $clk_scan_out]
set_output_delay {*}$core -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$axi -max 550 [get_ports {scan_in[35]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$axi -max 500 [get_ports {scan_out[35]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[35]}]

# Resets
# Both reset pins are asynchronous and each feeds only the first stage of its
# two-stage synchroniser. We bound that wire to one clk period so that the
# synchroniser keeps its full settling cycle, and hold is not checked on it.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# stitch_tile, scan shift (ps, fF)

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held high while shifting, so every flop takes its scan input and the
# clock gates are forced open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads at the tile pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan ports take the top's shift budget
set_input_delay {*}$outside -max 5000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Other ports keep their functional budgets
# These come from a register's clock-to-output and a wire, or go to a register's setup, and do
# not scale with the period. The credit feed-throughs cross the tile in one cycle, so the
# shift budget on both ends would leave them nothing.
set fetch_inputs [get_ports {fetch_valid fetch_x* fetch_y* fetch_width* fetch_height* fetch_slot* fetch_pic*}]
set_input_delay {*}$outside -max 550 $fetch_inputs
set_input_delay {*}$outside -min 0 $fetch_inputs
set_output_delay {*}$outside -max 550 [get_ports fetch_ready]
set_output_delay {*}$outside -min 0 [get_ports fetch_ready]

set_input_delay {*}$outside -max 600 [get_ports seg_ready]
set_input_delay {*}$outside -min 0 [get_ports seg_ready]
set_output_delay {*}$outside -max 600 [get_ports {seg_valid seg_data* seg_row* seg_col* seg_last}]
set_output_delay {*}$outside -min 0 [get_ports {seg_valid seg_data* seg_row* seg_col* seg_last}]

set_output_delay {*}$outside -max 500 [get_ports store_req_*]
set_output_delay {*}$outside -min 0 [get_ports store_req_*]
set_input_delay {*}$outside -max 650 [get_ports store_rsp_data*]
set_input_delay {*}$outside -min 0 [get_ports store_rsp_data*]

# East inputs come from registers of the top, as in the functional mode
set spine_side_min 25
set spine_inputs [get_ports {xreq_n_* xreq_s_* xrsp_in_*}]
set_input_delay {*}$outside -max 250 $spine_inputs
set_input_delay {*}$outside -min $spine_side_min $spine_inputs
set spine_outputs [get_ports {xreq_out_* xrsp_out_* xcredit_*_out}]
set_output_delay {*}$outside -max 300 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
set_input_delay {*}$outside -max 300 [get_ports xcredit_*_in]
set_input_delay {*}$outside -min $spine_side_min [get_ports xcredit_*_in]

set_input_delay {*}$outside -max 300 [get_ports {wm_* cfg_* rst_n}]
set_input_delay {*}$outside -min $spine_side_min [get_ports {wm_* cfg_* rst_n}]
set_output_delay {*}$outside -max 300 [get_ports status_*]
set_output_delay {*}$outside -min 0 [get_ports status_*]

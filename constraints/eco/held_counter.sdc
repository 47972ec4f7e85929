# held_counter, synthesised on its own for the ECO (ps, fF)

# The count's carry chain is synthesised for 750 ps, to leave room for the
# wires at the crowded north end of the column.
create_clock -name clk -period 750 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The held bits come up the column through repeaters, so they arrive late.
set_input_delay -clock clk -max 340 [get_ports status_held*]
# Register values come through a new inverter on each QN, about 220 ps after the clock
set_input_delay -clock clk -max 230 [get_ports {req ack write access_held index_low wdata* wstrb* rst_n}]
set_input_delay -clock clk -max 190 [get_ports read_kept*]
set_input_delay -clock clk -min 0 [all_inputs]

# read_next goes straight to the read-data register's D pins
set_output_delay -clock clk -max 100 [get_ports read_next*]
set_output_delay -clock clk -min 0 [get_ports read_next*]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

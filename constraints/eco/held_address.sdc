# held_address, synthesised on its own for the ECO (ps, fF)

# The address registers launch on axi_clk and the decode and the core side
# capture within one clk period, so the block is timed against a 1 ns clock.
create_clock -name window -period 1000
set_input_delay -clock window -max 150 [all_inputs]
set_input_delay -clock window -min 0 [all_inputs]
set_output_delay -clock window -max 600 [all_outputs]
set_output_delay -clock window -min 0 [all_outputs]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

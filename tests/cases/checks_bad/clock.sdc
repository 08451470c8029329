# Constraints of the bad clock tree input (ps, fF)
create_clock -name clk -period 941 [get_ports clk]
set_input_delay 380 -clock clk [get_ports in_valid]
set_output_delay 470 -clock clk [get_ports l1_valid]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

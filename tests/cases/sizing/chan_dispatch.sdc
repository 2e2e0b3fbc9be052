create_clock -name clk_core -period 9.615 [get_ports clk]
set_input_delay 0 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk_core [all_outputs]

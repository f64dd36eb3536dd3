# the patch's inputs come from flops of the slice and its outputs feed the decision stage
create_clock -name core_clk -period 1176 [get_ports clk]
set_input_delay 100 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 700 -clock core_clk [all_outputs]

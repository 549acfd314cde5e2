# the delta's registers run on clk_core; its inputs come from registers of the same clock, and its
# outputs feed data pins of such registers
create_clock -name clk_core -period 7.692 [get_ports clk]
set_input_delay 1.5 -clock clk_core [delete_from_list [all_inputs] [get_ports {clk rst_n}]]
set_output_delay 2.0 -clock clk_core [all_outputs]

# clocks
set core_period 7.692
set fabric_period 10.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# functional mode: the root clock muxes pass the functional clocks, the reset synchronisers are
# in use and the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]
# functional mode: no scan shift
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# sample stream
set core_edge [at_mean_arrival clk_core]
set stream_in [get_ports -filter "direction == input" s_axis_*]
set stream_out [get_ports -filter "direction == output" s_axis_*]
set_input_delay {*}$core_edge -max 3.0 $stream_in
set_input_delay {*}$core_edge -min 0.0 $stream_in
set_output_delay {*}$core_edge -max 3.0 $stream_out
set_output_delay {*}$core_edge -min 0.0 $stream_out

# soft-symbol stream
set symbol_in [get_ports -filter "direction == input" m_axis_*]
set symbol_out [get_ports -filter "direction == output" m_axis_*]
set_input_delay {*}$core_edge -max 3.1 $symbol_in
set_input_delay {*}$core_edge -min 0.0 $symbol_in
set_output_delay {*}$core_edge -max 3.1 $symbol_out
set_output_delay {*}$core_edge -min 0.0 $symbol_out

# AHB-Lite slave and interrupt
set fabric_edge [at_mean_arrival clk_fabric]
set bus_in [get_ports -filter "direction == input" h*]
set bus_out [concat [get_ports -filter "direction == output" h*] [get_ports irq]]
set_input_delay {*}$fabric_edge -max 5.0 $bus_in
set_input_delay {*}$fabric_edge -min 0.0 $bus_in
set_output_delay {*}$fabric_edge -max 5.0 $bus_out
set_output_delay {*}$fabric_edge -min 0.0 $bus_out

# scan ports
# in func scan_in reaches only scan data pins that scan_en holds off, and scan_out follows the last
# flop of each chain; both are timed like the streams, so no port stays unbudgeted. Chain 11 ends
# on the fabric-domain flops, so its output counts from the fabric clock
set scan_inputs [get_ports scan_in*]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set scan_fabric_output [get_ports {scan_out[11]}]
set_input_delay {*}$core_edge -max 3.0 $scan_inputs
set_input_delay {*}$core_edge -min 0.0 $scan_inputs
set_output_delay {*}$core_edge -max 3.0 $scan_core_outputs
set_output_delay {*}$core_edge -min 0.0 $scan_core_outputs
set_output_delay {*}$fabric_edge -max 3.0 $scan_fabric_output
set_output_delay {*}$fabric_edge -min 0.0 $scan_fabric_output

# core reset
# rst_core_n is asserted asynchronously and released through a two-flop synchroniser, so it has no
# clock; the bound keeps its spread within one core cycle
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports rst_core_n]

# fabric reset into the core
# hresetn carries the AHB-Lite budget at the port and reaches the core domain only at its reset
# synchroniser, so its bound is that budget plus one core cycle
set_max_delay [expr {5.0 + $core_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_core]

# bridge crossings
# clk_core and clk_fabric are asynchronous: the request and acknowledge toggles pass two-flop
# synchronisers and the held words are read only after their toggle has been seen, so these paths
# need a bound on their delay rather than a setup check against either clock
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# the same bound towards the core, so that the held words and the toggle arrive within one core cycle
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# clocks
set scan_period 40.0
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# shift mode: the root clock muxes pass scan_clk to every register and the reset synchronisers
# are bypassed
set_case_analysis 1 [get_ports test_mode]
# shift mode: scan flops take their scan inputs and the clock gates are held open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# every port on the tester
set scan_edge [at_mean_arrival scan_clk]
set tester_in {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk_core clk_fabric scan_clk test_mode scan_en rst_core_n}} {
        lappend tester_in $port
    }
}
set_input_delay {*}$scan_edge -max 10.0 $tester_in
set_input_delay {*}$scan_edge -min 0.0 $tester_in
set_output_delay {*}$scan_edge -max 10.0 [all_outputs]
set_output_delay {*}$scan_edge -min 0.0 [all_outputs]

# core reset
# rst_core_n stays asynchronous in shift mode and reaches every core register through the
# synchroniser bypass; the bound keeps its spread within a quarter of the scan period
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_core_n]
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports rst_core_n]

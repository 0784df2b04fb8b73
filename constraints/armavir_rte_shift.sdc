# armavir_rte constraints, mode shift (times in ps, loads in fF)

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# Scan shift: every scan flop loads SI, and the clock gates are held open by their test enable.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the synchronizer is bypassed, so rst_n reaches the reset tree as a plain input from the tester.
set_case_analysis 1 [get_ports test_mode]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have typical views only, so their delays get 10% either way.
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {lane*_valid lane*_data[*]}]

# scan chains and reset, north edge
# The tester takes 2000 ps of each 10000 ps shift cycle outside the block, so paths from scan_in and rst_n and to
# scan_out get the other 8000 ps as a bound; the tester's hold margin is its own.
set scan_inputs [get_ports {scan_in[*] rst_n}]
set scan_outputs [get_ports {scan_out[*]}]
set_false_path -hold -from $scan_inputs
set_max_delay 8000 -from $scan_inputs
set_false_path -hold -to $scan_outputs
set_max_delay 8000 -to $scan_outputs

# functional ports
# The tester holds the functional ports during shift; they get a one-period bound in place of a budget.
set data_inputs [get_ports {in_valid in_data[*] up_ready lane*_ready ack*_valid ack*_data[*]}]
set data_outputs [get_ports {in_ready up_valid up_data[*] lane*_valid lane*_data[*] ack*_ready}]
set_false_path -hold -from $data_inputs
set_max_delay 10000 -from $data_inputs
set_false_path -hold -to $data_outputs
set_max_delay 10000 -to $data_outputs

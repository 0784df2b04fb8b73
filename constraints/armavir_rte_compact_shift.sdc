# armavir_rte constraints of the compact outline armavir_rte_compact (doc/spec.rst, Compact outline), mode shift (times
# in ps, loads in fF): the 1.0 GHz block's as they stand

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_max_transition -clock_path 65 [get_clocks clk]

# mode
# Scan test: the synchronizer is bypassed, so rst_n reaches the reset tree as a plain input from the tester.
set_case_analysis 1 [get_ports test_mode]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have typical views only, so their delays get 10% either way.
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {lane*_valid lane*_data[*]}]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# tester ports
# The tester drives every input and strobes every output 3000 ps from the clock edge at the registers, so shift,
# the switch of scan_en and the capture cycle are all timed, hold included.
set tester_inputs [get_ports {scan_en scan_in[*] in_valid in_data[*] up_ready lane*_ready ack*_valid ack*_data[*]}]
set tester_outputs [get_ports {scan_out[*] in_ready up_valid up_data[*] lane*_valid lane*_data[*] ack*_ready}]
set_input_delay {*}$outside -max 3000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 3000 $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs

# reset
# rst_n only clears the bypassed synchronizer and feeds the reset tree, and the tester holds it steady for a whole
# shift or capture, so it gets a bound in place of a budget and no hold check.
set_false_path -hold -from [get_ports rst_n]
set_max_delay 7000 -ignore_clock_latency -from [get_ports rst_n]

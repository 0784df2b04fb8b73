# armavir_rte constraints of the compact outline armavir_rte_compact (doc/spec.rst, Compact outline), mode func (times
# in ps, loads in fF): the 1.0 GHz block's as they stand

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_max_transition -clock_path 65 [get_clocks clk]

# mode
# Normal operation: scan shift is off, so every scan flop loads D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Normal operation: the reset synchronizer is in the reset path.
set_case_analysis 0 [get_ports test_mode]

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

# ingress and upstream, west edge
set west_inputs [get_ports {in_valid in_data[*] up_ready}]
set west_outputs [get_ports {in_ready up_valid up_data[*]}]
set_input_delay {*}$outside -max 400 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 400 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# lanes, east edge
set lane_inputs [get_ports {lane*_ready}]
set lane_outputs [get_ports {lane*_valid lane*_data[*]}]
set_input_delay {*}$outside -max 550 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 550 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# acks, south edge
set ack_inputs [get_ports {ack*_valid ack*_data[*]}]
set ack_outputs [get_ports {ack*_ready}]
set_input_delay {*}$outside -max 500 $ack_inputs
set_input_delay {*}$outside -min 0 $ack_inputs
set_output_delay {*}$outside -max 500 $ack_outputs
set_output_delay {*}$outside -min 0 $ack_outputs

# scan chains, north edge
# The chains carry no data in this mode, so the scan ports get a one-period bound in place of a budget.
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay 1000 -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
set_max_delay 1000 -to [get_ports {scan_out[*]}]

# reset
# rst_n is asynchronous and only clears the synchronizer, so it gets a bound in place of a budget and no hold check.
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]

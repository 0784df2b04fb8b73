# Repair after placement: electrical rules, legal rows, then setup at the slow corner

source [file join [file dirname [info script]] setup.tcl]
set reports [stage_reports placed]
load_stage scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Repair passes over nets that case analysis holds, so scan_en is freed for its buffer tree and its port buffer,
# then the constraints are read again.
unset_case_analysis [get_ports scan_en]
buffer_ports -buffer_cell $port_buffer
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
read_constraints
detailed_placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_supplies
check_macros
check_constraints $reports/check_setup.rpt

estimate_parasitics -placement
report_worst_slack -max > $reports/wns.rpt
report_tns > $reports/tns.rpt
report_checks -path_delay max -group_path_count 30 -fields {fanout cap slew input_pins} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area
report_worst_slack -max
report_tns
save_stage placed
write_verilog -remove_cells $tap_cell $reports/placed.v

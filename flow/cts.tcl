# Clock tree, then setup and hold repair with the port budgets measured on the tree

source [file join [file dirname [info script]] setup.tcl]
set reports [stage_reports cts]
load_stage placed {slow fast}

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# The port budgets count from the mean arrival at the registers, which exists only now.
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

global_connect
check_supplies
check_macros
check_constraints $reports/check_setup.rpt

estimate_parasitics -placement
report_clock_skew > $reports/skew.rpt
report_clock_latency > $reports/latency.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end > $reports/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end > $reports/hold_$corner.rpt
}
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 30 -fields {fanout cap slew input_pins} -digits 1 -corner slow > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 30 -digits 1 -corner fast > $reports/hold_paths.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -min
save_stage cts

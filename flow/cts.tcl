# Clock tree, then setup and hold repair with the port budgets measured on the tree

source [file join [file dirname [info script]] setup.tcl]
set reports [stage_reports cts]
load_stage placed {slow fast}

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set cluster_options {}
if {$clock_cluster_size ne ""} { lappend cluster_options -sink_clustering_size $clock_cluster_size }
if {$clock_cluster_diameter ne ""} { lappend cluster_options -sink_clustering_max_diameter $clock_cluster_diameter }
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew {*}$cluster_options
set_propagated_clock [all_clocks]

# scan chains along the tree, before any repair sees the shift paths
source [file join [file dirname [info script]] scan_order.tcl]
scan_order_chains $scan_chains $reports/scan_chains.txt

# macro clocks ahead of the registers'
source [file join [file dirname [info script]] macro_clocks.tcl]
advance_macro_clocks $macro_clock_levels $macro_clock_slew $reports/macro_clocks.txt

# The port budgets count from the mean arrival at the registers, which exists only now.
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
source [file join [file dirname [info script]] macro_hold.tcl]
repair_macro_hold $hold_margin $hold_cells $reports/macro_hold.txt
if {$cts_hold_repair} { repair_timing -hold -hold_margin $hold_margin }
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

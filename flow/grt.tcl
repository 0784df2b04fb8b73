# Global routing, with timing on its wires

source [file join [file dirname [info script]] setup.tcl]
set reports [stage_reports grt]
load_stage cts {slow fast}

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
file delete -force $reports/congestion.rpt $reports/congestion_final.rpt
# Without a count of rounds the router stops early once every edge over its adjusted capacity has free tracks.
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
# scan_en is freed for repair as after placement; its case analysis is put back by hand, since reading the
# constraints again would replace the port delays that now hang on a reference pin.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$grt_hold_options
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/congestion_final.rpt

global_connect
check_supplies
check_constraints $reports/check_setup.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 30 -fields {fanout cap slew input_pins} -digits 1 -corner slow > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 30 -digits 1 -corner fast > $reports/hold_paths.rpt
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
save_stage grt

# Filler and decap cells in the gaps of the rows, then the final database, netlist and timing

source [file join [file dirname [info script]] setup.tcl]
set reports [stage_reports fill]
load_stage route {slow fast}

filler_placement $fill_cells
global_connect
check_supplies
check_placement -verbose
check_power_grid -net VDD -error_file $reports/VDD.rpt
check_power_grid -net VSS -error_file $reports/VSS.rpt

# ASAP7 has one set of extraction rules, so both corners take the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/fill.spef
foreach corner {slow fast} { read_spef -corner $corner $reports/fill.spef }
report_checks -path_delay max -group_path_count 30 -fields {fanout cap slew input_pins} -digits 1 -corner slow > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 30 -digits 1 -corner fast > $reports/hold_paths.rpt
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

save_stage fill

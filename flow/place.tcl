# Global placement, timing driven

source [file join [file dirname [info script]] setup.tcl]
set reports [stage_reports place]
load_stage scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

global_connect
check_supplies
check_macros
check_constraints $reports/check_setup.rpt
estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage place

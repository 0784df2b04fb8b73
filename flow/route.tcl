# Detailed routing

source [file join [file dirname [info script]] setup.tcl]
set reports [stage_reports route]
load_stage grt {slow fast}

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -verbose
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1

check_supplies
save_stage route

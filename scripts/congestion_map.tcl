# Gcell usage over capacity of a global route of MAP_DEF with the flow's routing layers and reserve, to MAP_CSV

set flow [file join [file dirname [info script]] .. flow]
source $flow/settings.tcl
if {[info exists env(FLOW_VARIANT)] && $env(FLOW_VARIANT) ne ""} { source $flow/settings_$env(FLOW_VARIANT).tcl }

set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $env(FLOW_MACROS) {
  read_lef $platform/lef/$master.lef
}
read_def $env(MAP_DEF)

set_thread_count 4
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
global_route -congestion_iterations 100 -allow_congestion

# The heat maps hold data only with the GUI up, so this runs as openroad -gui -exit with QT_QPA_PLATFORM=offscreen.
# all layers, fuller direction
gui::dump_heatmap Routing $env(MAP_CSV)

# Hold slack at the fast corner of every endpoint near the hold limit, once on the global route's wire estimate and
# once on the routed layout's extracted parasitics, for the same netlist: the global-routed database and the SPEF
# of the filled layout that was routed from it (the stages between add fill cells only).
# Writes one line per endpoint: name, estimated slack, extracted slack (ps). The margin that the hold repair needs
# is derived from these lines by scripts/hold_margin.py.
# Environment: HOLD_STAGE (grt), HOLD_SPEF (the filled layout's SPEF), HOLD_OUT.

source [file join [file dirname [info script]] .. flow setup.tcl]
set stage $env(HOLD_STAGE)
load_stage $stage {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
# as the routing stage does before detailed routing
global_route
estimate_parasitics -global_routing

# every endpoint within 100 ps of the hold limit on the estimate
proc hold_slacks {} {
  set result [dict create]
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200000 -endpoint_path_count 1 \
                  -slack_max 100] {
    dict set result [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $result
}
set estimated [hold_slacks]
puts "hold margin: [dict size $estimated] endpoints within 100 ps on the estimate"
if {![dict size $estimated]} { error "no endpoint found on the estimate" }

foreach corner {slow fast} { read_spef -corner $corner $env(HOLD_SPEF) }
set out [open $env(HOLD_OUT) w]
set missing 0
dict for {endpoint slack} $estimated {
  set pin [get_pins -quiet $endpoint]
  if {![llength $pin]} { set pin [get_ports -quiet $endpoint] }
  if {![llength $pin]} { incr missing; continue }
  set paths [find_timing_paths -path_delay min -corner fast -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { incr missing; continue }
  puts $out [format "%s %.2f %.2f" $endpoint $slack [get_property [lindex $paths 0] slack]]
}
close $out
if {$missing} { error "$missing endpoints have no path on the extracted parasitics" }
puts "hold margin: wrote $env(HOLD_OUT)"

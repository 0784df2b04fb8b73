# Worst setup slack at the slow corner by class of path, on a stage's database: placed (placement estimate),
# grt (global route) or eco (the final layout with its SPEF). A report, not a check.
# Environment: CLASS_STAGE, CLASS_SPEF (eco only), CLASS_OUT.

source [file join [file dirname [info script]] .. flow setup.tcl]
set stage $env(CLASS_STAGE)
lappend clocked_stages eco
load_stage $stage

if {$stage eq "placed"} {
  estimate_parasitics -placement
} elseif {$stage eq "grt"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  dict for {layer adjustment} $routing_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
  global_route
  estimate_parasitics -global_routing
} elseif {$stage eq "eco"} {
  read_spef $env(CLASS_SPEF)
} else {
  error "unknown stage $stage"
}

# Ports first, since a port path may also end in a unit register. A name without a slash is a port.
proc path_class {start end} {
  if {[string first / $start] < 0 || [string first / $end] < 0} { return ports }
  if {[regexp {^u_completion\.g_bank\[\d+\]\.u_bank\.} $end]} { return count_bank_rmw }
  if {[regexp {^u_completion\.u_retire\.} $end]} { return retire_bitmap }
  if {[regexp {^u_lookup\.} $start] && [regexp {^u_expander\.} $end]} { return lookup_to_lanes }
  return other
}

set classes {count_bank_rmw lookup_to_lanes retire_bitmap ports other}
foreach class $classes {
  set worst($class) {}
  set near($class) 0
  set count($class) 0
}
set paths [find_timing_paths -path_delay max -group_path_count 400000 -endpoint_path_count 1 -slack_max 1000]
if {![llength $paths]} { error "no setup path found" }
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class [path_class $start $end]
  incr count($class)
  if {$slack < 50} { incr near($class) }
  if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} { set worst($class) [list $slack $start $end $path] }
}

# clock arrival at the launching and the capturing cell's clock pin, in ps; - for a port
proc clock_arrival {pin} {
  if {[get_property $pin is_port]} { return - }
  set clock_pin [get_pins -quiet [get_full_name [get_property $pin instance]]/CLK]
  if {$clock_pin eq ""} { return - }
  return [format %.1f [get_property $clock_pin arrival_max]]
}

set out [open $env(CLASS_OUT) w]
puts $out [format "%-16s %11s %9s %10s %8s %8s  %s" class "ends < 1 ns" "< 50 ps" "worst ps" launch capture "worst path"]
foreach class $classes {
  if {$worst($class) eq ""} {
    puts $out [format "%-16s %11d %9d %10s" $class 0 0 -]
    continue
  }
  lassign $worst($class) slack start end path
  set launch [clock_arrival [get_property $path startpoint]]
  set capture [clock_arrival [get_property $path endpoint]]
  puts $out [format "%-16s %11d %9d %10.1f %8s %8s  %s -> %s" $class $count($class) $near($class) $slack $launch $capture \
    $start $end]
}
close $out
puts "path classes: [llength $paths] endpoints at stage $stage"

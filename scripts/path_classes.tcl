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

# Clock arrival at the launching and the capturing clock pin, in ps from the clock edge, as the path's full
# report gives them; - for a port. The launching clock pin is the pin just ahead of the startpoint, the
# capturing one the last pin of the required time's clock path.
proc clock_arrivals {path} {
  set start [get_full_name [get_property $path startpoint]]
  with_output_to_variable text {
    report_checks -to [get_property $path endpoint] -path_delay max -format full_clock_expanded -digits 1
  }
  set launch -
  set capture -
  set edge {}
  set previous {}
  set arrived 0
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} { set arrived 1 }
    if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \(rise edge\)} $line - time]} { set edge $time }
    if {![regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+[v^]\s+(\S+) \(} $line - time pin]} continue
    if {!$arrived} {
      if {$pin eq $start && $previous ne "" && [string first / $start] >= 0} { set launch [format %.1f $previous] }
      set previous $time
    } elseif {$edge ne "" && $edge > 0 && [string first / $pin] >= 0} {
      set capture [format %.1f [expr {$time - $edge}]]
    }
  }
  return [list $launch $capture]
}

set out [open $env(CLASS_OUT) w]
puts $out [format "%-16s %11s %9s %10s %8s %8s  %s" class "ends < 1 ns" "< 50 ps" "worst ps" launch capture "worst path"]
foreach class $classes {
  if {$worst($class) eq ""} {
    puts $out [format "%-16s %11d %9d %10s" $class 0 0 -]
    continue
  }
  lassign $worst($class) slack start end path
  lassign [clock_arrivals $path] launch capture
  puts $out [format "%-16s %11d %9d %10.1f %8s %8s  %s -> %s" $class $count($class) $near($class) $slack $launch $capture \
    $start $end]
}

# the count banks' results into the retire bitmap, with the cells on the worst of those paths
set bank_results {}
set retire_ends {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp {^u_completion\.g_bank\[\d+\]\.u_bank\.a4_} $name]} { lappend bank_results $cell }
  if {[regexp {^u_completion\.u_retire\.} $name]} { lappend retire_ends $cell }
}
if {![llength $bank_results] || ![llength $retire_ends]} { error "no count-bank result or retire register found" }
set result_path [find_timing_paths -from $bank_results -to $retire_ends -path_delay max -group_path_count 1]
if {![llength $result_path]} { error "no path from a count-bank result to the retire bitmap" }
set result_path [lindex $result_path 0]
set cells {}
foreach point [get_property $result_path points] {
  set pin [get_property $point pin]
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {$cell ni $cells} { lappend cells $cell }
}
lassign [clock_arrivals $result_path] launch capture
puts $out [format "%-16s %11s %9s %10.1f %8s %8s  %s -> %s (%d cells)" bank_to_retire - - \
  [get_property $result_path slack] $launch $capture [get_full_name [get_property $result_path startpoint]] \
  [get_full_name [get_property $result_path endpoint]] [llength $cells]]
close $out
puts "path classes: [llength $paths] endpoints at stage $stage"

# Clock insertion delay, skew and clock-tree slew of the final layout in one mode at one corner

set platform $env(FLOW_HOME)/platforms/asap7
set corner $env(CHECK_CORNER)
set mode $env(CHECK_MODE)
set report_file $env(CHECK_REPORT)
set macro_masters $env(FLOW_MACROS)
set_thread_count [expr {[info exists env(CHECK_THREADS)] ? $env(CHECK_THREADS) : 4}]

# views of one corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
set process [dict get {slow SS fast FF typical TT} $corner]
foreach tag {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${tag}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${tag}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${tag}_${process}_nldm_211120.lib.gz
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${process}_nldm_*.lib]
}
foreach master $macro_masters { read_liberty $platform/lib/NLDM/$master.lib }

# layout, parasitics and constraints; the port budgets count from the built tree
read_def $env(CHECK_DEF)
read_spef $env(CHECK_SPEF)
set clock_tree_built 1
read_sdc $env(CHECK_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max > /dev/null

set clock [lindex [all_clocks] 0]
set period [get_property $clock period]

# Latency of a register's rising clock edge, midway between the early and the late arrival.
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} { error "no clock arrival at [get_full_name $pin]" }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [lindex $sorted 0] [lindex $sorted end] $mean [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

# flops, clock gates and macros
set flops {}
set macros {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {$master in $macro_masters} {
    dict set macros [get_full_name $pin] [latency $pin]
  } elseif {![string match ICG* $master]} {
    dict set flops [get_full_name $pin] [latency $pin]
  }
}
if {![dict size $flops]} { error "no register clock pin found" }
lassign [summary [dict values $flops]] flop_min flop_max flop_mean flop_skew

# registers on port paths: the budgeted ports, not the clock, reset, mode and scan ports
set skip {clk rst_n scan_en test_mode}
set port_inputs [lmap port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $skip || [string match scan_in* $name]} continue
  set port
}]
set port_outputs [lmap port [all_outputs] {
  if {[string match scan_out* [get_full_name $port]]} continue
  set port
}]
set port_flops {}
foreach pin [get_fanout -from $port_inputs -endpoints_only -flat] {
  set clock_pin "[get_full_name [$pin instance]]/CLK"
  if {[dict exists $flops $clock_pin]} { dict set port_flops $clock_pin [dict get $flops $clock_pin] }
}

# Outputs are walked back by hand through the gates to the registers that drive them, because the timer's fan-in
# search would carry on up the clock tree.
proc driving_flops {net depth} {
  global flops
  set found {}
  if {![llength $net]} { return {} }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set instance [$driver instance]
    set clock_pin "[get_full_name $instance]/CLK"
    if {[dict exists $flops $clock_pin]} {
      lappend found $clock_pin
    } elseif {$depth < 16} {
      foreach input [get_pins -quiet -of_objects $instance -filter "direction == input"] {
        lappend found {*}[driving_flops [get_nets -quiet -of_objects $input] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}
foreach port $port_outputs {
  set net [get_nets -quiet [get_full_name $port]]
  if {![llength $net]} { error "no net on port [get_full_name $port]" }
  foreach clock_pin [driving_flops $net 0] {
    dict set port_flops $clock_pin [dict get $flops $clock_pin]
  }
}
if {![dict size $port_flops]} { error "no register found on a port path" }
lassign [summary [dict values $port_flops]] port_min port_max port_mean port_skew

# The bar for port registers is 5% of the period or 30 ps from the mean of all flops, whichever is wider.
set bar [expr {max(0.05 * $period, 30.0)}]
set worst_offset 0.0
set worst_port ""
dict for {name time} $port_flops {
  set offset [expr {abs($time - $flop_mean)}]
  if {$offset > $worst_offset} { set worst_offset $offset; set worst_port $name }
}

# every pin of the clock network, walked from the clock port through buffers and clock gates
set slews {}
set pending [get_nets [get_full_name [lindex [get_property $clock sources] 0]]]
set visited {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set name [get_full_name $net]
  if {[dict exists $visited $name]} continue
  dict set visited $name 1
  foreach pin [get_pins -quiet -of_objects $net] {
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
    if {[get_property $pin direction] ne "input"} continue
    foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $output]} { lappend pending {*}[get_nets -quiet -of_objects $output] }
    }
  }
}
if {![llength $slews]} { error "no clock network pin found" }
set slews [lsort -real -decreasing -index 0 $slews]
lassign [lindex $slews 0] worst_slew worst_slew_pin

# The clock-path transition limit is the last one that the constraints set, in the mode's file or a file that
# it sources; constraints without one fail the check.
proc clock_path_limit {file_name} {
  set limit ""
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  foreach line [split $text "\n"] {
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced] && [file exists $sourced]} {
      set inner [clock_path_limit $sourced]
      if {$inner ne ""} { set limit $inner }
    }
    if {[regexp {^\s*set_max_transition\s} $line] && [string match "*-clock_path*" $line]} {
      regsub {\s-clock_path\s} $line " " rest
      if {![regexp {^\s*set_max_transition\s+([0-9.]+)\s} $rest -> value]} { error "unread limit: $line" }
      set limit $value
    }
  }
  return $limit
}
set slew_limit [clock_path_limit $env(CHECK_SDC)]

# report
set faults {}
if {$worst_offset > $bar} {
  lappend faults [format "port register %s is %.1f ps from the mean, beyond %.1f ps" $worst_port $worst_offset $bar]
}
if {$slew_limit eq ""} {
  lappend faults "the constraints set no clock-path transition limit"
} else {
  foreach entry $slews {
    if {[lindex $entry 0] <= $slew_limit} break
    lappend faults [format "clock tree pin %s has a slew of %.1f ps, above the limit of %s ps" [lindex $entry 1] \
      [lindex $entry 0] $slew_limit]
  }
}
set out [open $report_file w]
puts $out [format "mode %s, corner %s, clock %s, period %g ps" $mode $corner [get_name $clock] $period]
puts $out [format "flops:          %5d  insertion min %6.1f  max %6.1f  mean %6.1f  skew %5.1f ps" \
  [dict size $flops] $flop_min $flop_max $flop_mean $flop_skew]
if {[dict size $macros]} {
  lassign [summary [dict values $macros]] macro_min macro_max macro_mean macro_skew
  puts $out [format "macros:         %5d  insertion min %6.1f  max %6.1f  mean %6.1f  skew %5.1f ps" \
    [dict size $macros] $macro_min $macro_max $macro_mean $macro_skew]
}
puts $out [format "port registers: %5d  insertion min %6.1f  max %6.1f  mean %6.1f  skew %5.1f ps" \
  [dict size $port_flops] $port_min $port_max $port_mean $port_skew]
puts $out [format "port registers: farthest %.1f ps from the flop mean (%s), bar %.1f ps" $worst_offset $worst_port $bar]
puts $out [format "clock tree pins: %4d  worst slew %.1f ps at %s, limit %s" [llength $slews] $worst_slew $worst_slew_pin \
  [expr {$slew_limit eq "" ? "none in the constraints" : "$slew_limit ps"}]]
puts $out "slowest clock tree pins:"
foreach entry [lrange $slews 0 9] { puts $out [format "  %6.1f ps  %s" {*}$entry] }
foreach fault $faults { puts $out "fault: $fault" }
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts $out [format "clock skew %s %s: %s: flop skew %.1f ps, port skew %.1f ps (%.1f from the mean), worst clock slew %.1f ps" \
  $mode $corner $verdict $flop_skew $port_skew $worst_offset $worst_slew]
close $out

set all_slews [open [file rootname $report_file].slews w]
foreach entry $slews { puts $all_slews [format "%.1f %s" {*}$entry] }
close $all_slews

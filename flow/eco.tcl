# Timing ECO on the routed and filled layout: repair at both corners on extracted wires, reroute what changed

source [file join [file dirname [info script]] setup.tcl]
set reports [stage_reports eco]
# The port delays count from the register nearest the mean clock arrival, chosen when the constraints are read.
# Read before the extraction, they hang on a register picked by the placement's estimate, which put the
# derivative's input hold at FF 4 ps better than sign-off found it (run r19); eco_reference_extracted reads
# them after. The released layouts keep the first order.
if {$eco_reference_extracted} {
  load_layout fill {slow fast}
} else {
  load_stage fill {slow fast}
}

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
set block [ord::get_db_block]

# parasitics
# Sign-off's SPEF is taken only when its run read this very layout (fill.def among the inputs of its report),
# since nets that it lacks would keep estimated wires without a word.
set spef_dir [expr {[info exists env(ECO_PARASITICS)] ? $env(ECO_PARASITICS) : ""}]
if {$spef_dir ne ""} {
  set report_file [file join [file dirname $spef_dir] report.json]
  set layout_hash [lindex [exec sha256sum $build/fill/fill.def] 0]
  set file [open $report_file]
  set signoff_report [read $file]
  close $file
  if {[string first "\"$layout_hash\"" $signoff_report] < 0} {
    error "the parasitics in $spef_dir were extracted from another layout than fill.def"
  }
  read_spef -corner slow $spef_dir/SS.spef
  read_spef -corner fast $spef_dir/FF.spef
  puts "eco: parasitics from $spef_dir"
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $reports/before.spef
  foreach corner {slow fast} { read_spef -corner $corner $reports/before.spef }
  puts "eco: parasitics from the stage's own extraction"
}
if {$eco_reference_extracted} { constrain_stage fill }

proc slack_summary {} {
  set values {}
  foreach corner {slow fast} {
    lappend values [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]
  }
  return $values
}
set before [slack_summary]
report_checks -path_delay max -group_path_count 10 -corner slow -format end > $reports/setup_before.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -format end > $reports/hold_before.rpt

# Each instance's master, place and nets, so that every change of the repair can be found afterwards.
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::fill_cells} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list $master [$inst getLocation] [$inst getOrient] $pins [$inst getPlacementStatus]]
  }
  return $state
}

remove_fillers
set original [snapshot]
global_route -start_incremental

# scan inputs
# In the shift mode the tester's scan inputs reach the first flop of each chain through their port buffer
# alone, which missed hold there by about 15 ps, so those buffers become delay cells. A delay cell drives less
# than the buffer: where a chain's first flop lies far from its port, its net would break the slew limit (run
# r14: scan_in[8], 192 um to its first flop, 482 ps), so there the buffer stays and the delay cell goes in
# front of the flop's scan input instead.
set scan_in_limit [expr {$scan_in_slew_limit * (100 - $slew_margin) / 100.0}]
set scan_holds 0
foreach port [get_ports scan_in*] {
  foreach iterm [[$block findNet [get_full_name $port]] getITerms] {
    set inst [$iterm getInst]
    set port_master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)} $port_master]} { error "[get_full_name $port] drives [$inst getName], not a port buffer" }
    replace_cell [get_cells [$inst getName]] $scan_in_buffer
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/Y]] -filter "direction == input"]
    set worst 0.0
    foreach load $loads { set worst [expr {max($worst, [get_property $load slew_max])}] }
    if {$worst <= $scan_in_limit} continue
    replace_cell [get_cells [$inst getName]] $port_master
    foreach load $loads {
      set load_inst [$block findInst [get_full_name [$load instance]]]
      lassign [$load_inst getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $scan_in_buffer -load_pins $load -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name scan_hold -net_name scan_hold
      incr scan_holds
    }
    puts [format "scan input %s: %.0f ps at its first flop through %s, so %s stays and a delay cell stands at the flop" \
      [get_full_name $port] $worst $scan_in_buffer $port_master]
  }
}

# repair
# Cells that the repair keeps stay where they are, so no wire outside the change moves.
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again

# Clock-tree pins above the clock-path transition limit at SS, less clock_slew_margin, on this extraction: the
# driver of each such net takes the next size of its family. The tree builder aims at 50 ps on the placement's
# estimate, and a clock gate that drives several leaf buffers can end above the limit once routed (run r14).
proc clock_tree_pins {} {
  set pins {}
  set pending [get_nets -of_objects [get_ports clk]]
  set visited {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set name [get_full_name $net]
    if {[dict exists $visited $name]} continue
    dict set visited $name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      lappend pins $pin
      if {[get_property $pin direction] ne "input"} continue
      foreach output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::is_clock $output]} { lappend pending {*}[get_nets -quiet -of_objects $output] }
      }
    }
  }
  return $pins
}
set slow_drivers {}
foreach pin [clock_tree_pins] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew <= $clock_slew_limit - $clock_slew_margin} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] == 1} { dict set slow_drivers [get_full_name [$driver instance]] $slew }
}
dict for {name slew} $slow_drivers {
  set inst [get_cells $name]
  set master [get_property [get_lib_cells -of_objects $inst] name]
  if {![regexp {^(BUF|ICG)x([0-9a-z]+)_ASAP7_75t_(L|SL)$} $master -> family size flavor]} {
    error "clock slew: $name ($master) is no clock buffer or gate"
  }
  set sizes [expr {$family eq "BUF" ? $clock_buffer_sizes : $clock_gate_sizes}]
  set index [lsearch -exact $sizes $size]
  if {$index < 0 || $index == [llength $sizes] - 1} { error "clock slew: no larger size for $name ($master)" }
  set larger ${family}x[lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$flavor
  replace_cell $inst $larger
  puts [format "clock slew: %s from %s to %s for %.1f ps at its loads" $name $master $larger $slew]
}

# Unchanged cells are locked while the new and resized ones are legalized around them.
set repaired [snapshot]
set added {}
set resized {}
set rewired {}
foreach {name state} $repaired {
  if {![dict exists $original $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $original $name] master location orient pins
  lassign $state new_master new_location new_orient new_pins
  if {$new_master ne $master} {
    lappend resized $name
  } elseif {$new_pins ne $pins || $new_location ne $location} {
    lappend rewired $name
  }
}
set removed [llength [lmap name [dict keys $original] { if {[dict exists $repaired $name]} continue; set name }]]
set movable [concat $added $resized]
foreach name $movable { set is_movable($name) 1 }
set locked {}
foreach {name state} $repaired {
  if {[lindex $state 4] eq "PLACED" && ![info exists is_movable($name)]} { lappend locked [$block findInst $name] }
}
foreach inst $locked { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# The wires of every net that reaches a new, resized, moved or rewired cell are taken off and routed anew.
set touched {}
foreach name [concat $movable $rewired] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
foreach {name state} $original {
  if {[dict exists $repaired $name]} continue
  foreach {pin net_name} [lindex $state 3] {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} { dict set touched $net_name $net }
  }
}
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts [format "eco: %d cells added, %d resized, %d removed, %d rewired; %d nets lose their wires" \
  [llength $added] [llength $resized] $removed [llength $rewired] $destroyed]
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer -verbose 1

# fill
filler_placement $fill_cells
global_connect
check_supplies
check_macros
check_placement -verbose
detailed_route -check_only -output_drc $reports/drc_final.rpt
set file [open $reports/drc_final.rpt]
set drc_text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type:} $drc_text]
if {$violations || [string trim $drc_text] ne ""} {
  error "router violations are left ($violations parsed), see $reports/drc_final.rpt"
}

# The database and DEF are written before extraction.
save_stage eco
write_verilog -remove_cells [concat $tap_cell $fill_cells] $reports/eco.v
file mkdir $build/final
file copy -force $reports/eco.def $build/final/final.def
file copy -force $reports/eco.v $build/final/final.v

# timing after the change
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/eco.spef
foreach corner {slow fast} { read_spef -corner $corner $reports/eco.spef }
file copy -force $reports/eco.spef $build/final/final.spef
set after [slack_summary]
report_checks -path_delay max -group_path_count 30 -fields {fanout cap slew input_pins} -digits 1 -corner slow > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 30 -digits 1 -corner fast > $reports/hold_paths.rpt
report_design_area

set summary [open $reports/summary.txt w]
puts $summary [format "cells added %d, resized %d, removed %d, rewired %d; nets rerouted %d; router violations %d" \
  [llength $added] [llength $resized] $removed [llength $rewired] $destroyed $violations]
puts $summary [format "%-22s %10s %10s" "" before after]
foreach label {"setup WNS slow" "setup TNS slow" "hold WNS slow" "hold TNS slow" \
               "setup WNS fast" "setup TNS fast" "hold WNS fast" "hold TNS fast"} value_before $before value_after $after {
  puts $summary [format "%-22s %10.2f %10.2f" $label $value_before $value_after]
}
close $summary
puts [exec cat $reports/summary.txt]

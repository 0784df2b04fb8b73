# Clock tree, then setup and hold repair with the port budgets measured on the tree

source [file join [file dirname [info script]] setup.tcl]
set reports [stage_reports cts]
load_stage placed {slow fast}

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set cluster_options {}
if {$clock_cluster_size ne ""} { lappend cluster_options -sink_clustering_size $clock_cluster_size }
if {$clock_cluster_diameter ne ""} { lappend cluster_options -sink_clustering_max_diameter $clock_cluster_diameter }
# Spare flops stay off the tree while it is built, so that it neither balances them nor spreads to their clusters;
# each then takes the clock leaf of its nearest register (doc/spec.rst, Spare cells).
set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_spare $inst] && [[$inst getMaster] getName] eq $spare_flop} {
    [$inst findITerm CLK] disconnect
    lappend spare_flops $inst
  }
}
# With macro_clock_tree set, the macro clock gates stay off the register tree too, and get a tree of their own
# once it stands (flow/macro_tree.tcl).
source [file join [file dirname [info script]] macro_clocks.tcl]
if {$macro_clock_tree ne ""} {
  source [file join [file dirname [info script]] macro_tree.tcl]
  set macro_gates [macro_tree_gates]
  macro_tree_detach $macro_gates
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew {*}$cluster_options
set registers {}
foreach inst [[ord::get_db_block] getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[is_spare $inst] || $clock_pin eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  if {[string match ICG* [[$inst getMaster] getName]] || [$clock_pin getNet] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend registers [list $x $y [$clock_pin getNet] [$inst getName]]
}
set file [open $reports/spare_clocks.txt w]
foreach spare $spare_flops {
  lassign [$spare getLocation] sx sy
  set best {}
  foreach register $registers {
    lassign $register x y net name
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net $name] }
  }
  lassign $best distance net name
  [$spare findITerm CLK] connect $net
  puts $file [format "%s %s %.2f %s" [$spare getName] [$net getName] [expr {$distance / 1000.0}] $name]
}
close $file
puts "spare flops: [llength $spare_flops] on the leaves of their nearest registers"
set_propagated_clock [all_clocks]

# scan chains along the tree, before any repair sees the shift paths
source [file join [file dirname [info script]] scan_order.tcl]
scan_order_chains $scan_chains $reports/scan_chains.txt

# Flops' skew after each step that changes the tree, on the parasitics that the steps themselves see, so that a
# step which widens the tree shows in the stage's report.
proc flop_skew {step file} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![$master isSequential] || [$master isBlock]} continue
    if {[string match ICG* [$master getName]]} continue
    lappend arrivals [clock_arrival [get_pins [$inst getName]/CLK]]
  }
  set arrivals [lsort -real $arrivals]
  puts $file [format "%-28s %6d flops  insertion %6.1f to %6.1f ps  skew %5.1f ps" $step [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
set skew_steps [open $reports/skew_steps.txt w]

# macro clocks ahead of the registers'
flop_skew "clock tree" $skew_steps
if {$macro_clock_tree ne ""} {
  macro_clock_tree $macro_gates $macro_clock_tree $clock_root_buffer $macro_clock_delay_buffer $macro_clock_most_delays \
    $reports/macro_clocks.txt
} else {
  advance_macro_clocks $macro_clock_levels $macro_clock_slew $reports/macro_clocks.txt $macro_clock_upsize $macro_clock_skew
}
flop_skew "macro clocks moved" $skew_steps

# gates that can grow no more split their far loads off
source [file join [file dirname [info script]] clock_gates.tcl]
split_gate_nets $clock_gate_split_slew $clock_gate_split_buffer $reports/gate_splits.txt
flop_skew "clock gates split" $skew_steps

# The port budgets count from the mean arrival at the registers, which exists only now.
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
source [file join [file dirname [info script]] macro_hold.tcl]
repair_macro_hold $hold_margin $hold_cells $reports/macro_hold.txt
if {$cts_hold_repair} { repair_timing -hold -hold_margin $hold_margin }
detailed_placement
check_placement -verbose
flop_skew "repaired" $skew_steps
close $skew_steps

global_connect
check_supplies
check_macros
check_constraints $reports/check_setup.rpt

estimate_parasitics -placement
report_clock_skew > $reports/skew.rpt
report_clock_latency > $reports/latency.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end > $reports/setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end > $reports/hold_$corner.rpt
}
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 30 -fields {fanout cap slew input_pins} -digits 1 -corner slow > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 30 -digits 1 -corner fast > $reports/hold_paths.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -min
save_stage cts

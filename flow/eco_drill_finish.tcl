# Metal-only ECO on the released layout, second half: reads the released DEF with the touched nets taken from the
# first half (flow/eco_drill.tcl), checks it, and writes the drill's database, DEF, netlist and SPEF with its timing.
# Inputs from the environment: DRILL_DEF (the spliced DEF), DRILL_ROUTE (the first half's folder, for the list of
# spares in service and the timing before) and DRILL_OUT.

source [file join [file dirname [info script]] setup.tcl]
set started [clock milliseconds]
set out $env(DRILL_OUT)
set route $env(DRILL_ROUTE)
file mkdir $out
read_views 1 {slow fast}
read_def $env(DRILL_DEF)
set_wire_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}
set in_service [read_lines $route/in_service.txt]
set before [lindex [read_lines $route/before.txt] 0]

# the router's own check of the whole layout, and the wiring's connectivity
detailed_route -check_only -output_drc $out/drc_final.rpt
set file [open $out/drc_final.rpt]
set drc_text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type:} $drc_text]
if {$violations || [string trim $drc_text] ne ""} { error "router violations ($violations parsed), see $out/drc_final.rpt" }
set faults [check_wiring]
if {$faults} { error "eco drill: check_wiring finds $faults faults" }
check_supplies

write_db $out/drill.odb
write_def $out/drill.def
write_verilog -remove_cells [concat $tap_cell $fill_cells] $out/drill.v
set finish_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/drill.spef
foreach corner {slow fast} { read_spef -corner $corner $out/drill.spef }
set after {}
foreach corner {slow fast} { lappend after [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] }

# each spare in service: its place and its reach, the largest over its pins' nets of the distance to the nearest
# cell of the design's own logic on that net (centre to centre); nets between spares alone do not count
proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set spare_lines {}
set spare_nets {}
foreach name $in_service {
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  set reach -1.0
  set reach_name -
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend spare_nets [$net getName]
    set nearest -1.0
    set nearest_name -
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [is_spare $cell]} continue
      lassign [centre $cell] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$nearest < 0 || $distance < $nearest} { set nearest $distance; set nearest_name [$cell getName] }
    }
    if {$nearest > $reach} { set reach $nearest; set reach_name "$nearest_name on [$net getName]" }
  }
  lappend spare_lines [format "%-18s %-20s (%6.2f, %6.2f)  reach %s" $name [[$inst getMaster] getName] $x $y \
    [expr {$reach < 0 ? "- (spares only)" : [format "%.2f um (%s)" $reach $reach_name]}]]
}
set spare_nets [lsort -unique $spare_nets]
report_checks -path_delay max -through [get_nets $spare_nets] -group_path_count 10 -corner slow -fields {cap slew} \
  -digits 1 > $out/setup_spares.rpt
report_checks -path_delay min -through [get_nets $spare_nets] -group_path_count 10 -corner fast -digits 1 > $out/hold_spares.rpt
proc path_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} { error "eco drill: no timing path $args" }
  return [get_property [lindex $paths 0] slack]
}
set spare_setup [path_slack -path_delay max -corner slow -through [get_nets $spare_nets]]
set spare_hold [path_slack -path_delay min -corner fast -through [get_nets $spare_nets]]

set summary [open $out/summary.txt w]
puts $summary "spares in service:"
foreach line $spare_lines { puts $summary "  $line" }
puts $summary [format "router violations %d, wiring faults %d; second half %.1f s before extraction" $violations $faults $finish_seconds]
puts $summary [format "%-22s %10s %10s" "ps" before after]
foreach label {"setup WNS slow" "hold WNS slow" "setup WNS fast" "hold WNS fast"} value_before $before value_after $after {
  puts $summary [format "%-22s %10.2f %10.2f" $label $value_before $value_after]
}
puts $summary [format "worst setup through the spares' nets, slow: %.2f ps; worst hold, fast: %.2f ps" $spare_setup $spare_hold]
close $summary
puts [exec cat $out/summary.txt]

# Global route of a stage's placement with the flow's track reserve, or with every layer's reserve GRT_EXTRA points
# higher as a margin probe, and the figures for scripts/grt_usage.py: the route guides, each routing layer's
# direction, pitch and reserve, and the three places where the routing margin is least (from the macros' places):
#   context_pin_edge  the east strip in front of the context table's pins, over the table's height
#   count_bank_1      over count bank 1's macro
#   west_band         the middle band between the two macro rows, from the west core edge to count bank 2
# Environment: GRT_STAGE, GRT_EXTRA (points, default 0), GRT_OUT (folder).

source [file join [file dirname [info script]] .. flow setup.tcl]
set stage $env(GRT_STAGE)
set extra [expr {[info exists env(GRT_EXTRA)] ? $env(GRT_EXTRA) : 0}]
set out $env(GRT_OUT)
file mkdir $out
if {$stage ni $clocked_stages} { lappend clocked_stages $stage }
load_stage $stage

# A routed stage's wires go first, so that every net is routed afresh on the whole grid.
set wires 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "grt usage: wires of $wires routed nets taken off"

set_routing_layers -signal $signal_layers -clock $clock_layers
set reserve {}
dict for {layer adjustment} $routing_adjustments {
  set value [expr {$adjustment + $extra / 100.0}]
  set_global_routing_layer_adjustment $layer $value
  dict set reserve $layer $value
}
global_route -congestion_iterations 100 -allow_congestion -guide_file $out/route.guide \
  -congestion_report_file $out/congestion.rpt -verbose

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set file [open $out/layers.txt w]
dict for {name value} $reserve {
  set layer [$tech findLayer $name]
  puts $file [format "layer %s %s %.4f %.3f" $name [$layer getDirection] [expr {[$layer getPitch] / $dbu}] $value]
}
proc box_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "grt usage: no instance $name" }
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $::dbu} }]
}
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / $dbu} }]
set context [box_of u_lookup.u_context_table.u_macro]
set count1 [box_of {u_completion.g_bank[1].u_bank.u_regfile.g_words64.u_macro}]
set count2 [box_of {u_completion.g_bank[2].u_bank.u_regfile.g_words64.u_macro}]
set child0 [box_of {u_tracker.g_bank[0].u_bank.u_macro}]
puts $file [format "region context_pin_edge %.3f %.3f %.3f %.3f" [lindex $context 2] [lindex $context 1] [lindex $core_box 2] [lindex $context 3]]
puts $file [format "region count_bank_1 %.3f %.3f %.3f %.3f" {*}$count1]
puts $file [format "region west_band %.3f %.3f %.3f %.3f" [lindex $core_box 0] [lindex $count1 3] [lindex $count2 0] [lindex $child0 1]]
close $file
puts "grt usage: reserve raised by $extra points; guides in $out/route.guide"

# Global placement, timing driven

source [file join [file dirname [info script]] setup.tcl]
set reports [stage_reports place]
load_stage spares

set_routing_layers -signal $signal_layers -clock $clock_layers

# The channels of the child row carry every child bank's pins down to the logic in the band, and the east strip
# carries the tables' pins and the lanes, so global placement keeps the cells there thin. The blockages go again
# before legalization, because taps stand inside them.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
proc macro_boxes {scope} {
  upvar dbu dbu
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $scope. [$inst getName]] == 0 && [[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $dbu} }]
    }
  }
  return [lsort -real -index 0 $boxes]
}
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set thinned {}

set child_boxes [macro_boxes $child_bank_scope]
set child_bottom [tcl::mathfunc::min {*}[lmap box $child_boxes { lindex $box 1 }]]
set channel_left [expr {[$core xMin] / $dbu}]
foreach box [concat $child_boxes [list [list $core_right 0 0 0]]] {
  lassign $box macro_left - macro_right
  if {$macro_left - $channel_left > 2 * $macro_halo} {
    lappend thinned [list $channel_left $child_bottom $macro_left $core_top]
  }
  set channel_left $macro_right
}

set table_boxes [macro_boxes $table_scope]
set table_right [tcl::mathfunc::max {*}[lmap box $table_boxes { lindex $box 2 }]]
set table_bottom [tcl::mathfunc::min {*}[lmap box $table_boxes { lindex $box 1 }]]
set table_top [tcl::mathfunc::max {*}[lmap box $table_boxes { lindex $box 3 }]]
set blockages [lmap region $thinned { create_blockage -region $region -max_density $channel_density }]
puts "channels thinned to $channel_density%: [join [lmap region $thinned { format {(%.1f %.1f %.1f %.1f)} {*}$region }]]"

set strip [list $table_right $table_bottom $core_right $table_top]
set strip_density [expr {$east_strip_density eq "" ? $channel_density : $east_strip_density}]
lappend blockages [create_blockage -region $strip -max_density $strip_density]
puts [format "east strip thinned to %s%%: (%.1f %.1f %.1f %.1f)" $strip_density {*}$strip]

global_placement -timing_driven -routability_driven -routability_target_rc_metric $routability_target -density $place_density
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }

global_connect
check_supplies
check_macros
check_constraints $reports/check_setup.rpt
estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage place

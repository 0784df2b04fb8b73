# Floorplan: outline from the synthesized area, macros by data flow, pins by interface, taps

source [file join [file dirname [info script]] setup.tcl]
set reports [stage_reports floorplan]

read_views 1
read_verilog $env(FLOW_NETLIST)
link_design $design
set_wire_values
read_constraints
check_constraints $reports/check_setup.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The outline was sized at RTL freeze for 56% of the measured area at 1.3:1 and is kept from then on;
# the utilization of the current netlist is only reported.
set core_width $frozen_core_width
set core_height $frozen_core_height
puts [format "outline: frozen core, starting utilization %.3f (sized for %.2f)" \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}] $core_utilization]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$core_margin + $core_width}]
set y1 [expr {$core_margin + $core_height}]

# macros by query, in index order; the banks are told apart by the unit that holds them
proc macros_of {pattern {scope ""}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]] && ($scope eq "" || [string first $scope [$inst getName]] == 0)} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}
set child_banks [macros_of fakeregfile_* $child_bank_scope.]
set count_banks [macros_of fakeregfile_* $count_bank_scope.]
set context_table [macros_of fakeram7_64x256]
set parent_table [macros_of fakeram7_64x28]
if {[llength $child_banks] != 8 || [llength $count_banks] != 8 || [llength $context_table] != 1 || [llength $parent_table] != 1} {
  error "expected 8 child banks, 8 count banks and one of each table: $child_banks | $count_banks | $context_table | $parent_table"
}

# place_macro puts pins on tracks and may move a macro up or right; step it back inside the core.
proc place_inside {name x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  set inst [[ord::get_db_block] findInst $name]
  for {set try 0} {$try < 4} {incr try} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set over_x [um [expr {[$box xMax] - [$core xMax]}]]
    set over_y [um [expr {[$box yMax] - [$core yMax]}]]
    if {$over_x <= 0 && $over_y <= 0} return
    if {$over_x > 0} { set x [expr {$x - $over_x - 0.054}] }
    if {$over_y > 0} { set y [expr {$y - $over_y - 0.048}] }
  }
  error "$name does not fit inside the core"
}

# A pair is two banks back to back, the left one with its pins west (R0), the right one mirrored (MY).
proc place_pairs {banks left right bottom channel_min} {
  lassign [macro_size [lindex $banks 0]] width height
  set pair [expr {2 * $width}]
  set gap [expr {($right - $left - 4 * $pair) / 5.0}]
  if {$gap < $channel_min} { error "[lindex $banks 0] row: channels of [format %.2f $gap] um, below $channel_min" }
  set edges {}
  foreach bank $banks index {0 1 2 3 4 5 6 7} {
    set pair_x [expr {$left + $gap + ($index / 2) * ($pair + $gap)}]
    if {$index % 2 == 0} {
      place_inside $bank $pair_x $bottom R0
      lappend edges $bank west $pair_x
    } else {
      place_inside $bank [expr {$pair_x + $width}] $bottom MY
      lappend edges $bank east [expr {$pair_x + $pair}]
    }
  }
  return [list $gap $edges]
}

lassign [macro_size [lindex $child_banks 0]] child_width child_height
set child_bottom [expr {$y1 - $child_height}]
lassign [place_pairs $child_banks $x0 $x1 $child_bottom $child_channel_min] child_gap child_edges

# context table east, below the child row, pins facing the east strip; parent table below it
lassign [macro_size $context_table] context_width context_height
set context_x [expr {$x1 - $east_strip - $context_width}]
set context_y [expr {$child_bottom - $context_table_gap - $context_height}]
place_inside $context_table $context_x $context_y MY
lassign [macro_size $parent_table] parent_width parent_height
if {$parent_table_side eq "below"} {
  set parent_x [expr {$x1 - $east_strip - $parent_width}]
  set parent_y [expr {$context_y - $parent_table_gap - $parent_height}]
  place_inside $parent_table $parent_x $parent_y MY
} elseif {$parent_table_side eq "west"} {
  # beside the context table's top, pins facing the band
  set parent_x [expr {$context_x - $parent_table_gap - $parent_width}]
  set parent_y [expr {$context_y + $context_height - $parent_height}]
  place_inside $parent_table $parent_x $parent_y R0
} else {
  error "parent_table_side is $parent_table_side, not below or west"
}

# count banks in the south row, lifted for the ack registers; the row runs under the tables only if it fits there
lassign [macro_size [lindex $count_banks 0]] count_width count_height
set count_bottom [expr {$y0 + $count_lift}]
set count_top [expr {$count_bottom + $count_height}]
if {$count_top + $macro_halo * 2 <= min($parent_y, $context_y)} {
  set count_right $x1
} else {
  set count_right [expr {$context_x - $count_channel_min}]
}
lassign [place_pairs $count_banks $x0 $count_right $count_bottom $count_channel_min] count_gap count_edges
puts [format "macro rows: child channels %.2f um, count channels %.2f um, count row ends at %.2f um" $child_gap $count_gap $count_right]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
check_macros

# M5 keep-out along the pin edge of the macros that need it
set m5 [[ord::get_db_tech] findLayer M5]
set keepout_half [expr {round($pin_edge_keepout * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $pin_edge_keepout_masters} continue
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] in {MY R180} ? [$box xMax] : [$box xMin]}]
  odb::dbObstruction_create $block $m5 [expr {$edge - $keepout_half}] [$box yMin] [expr {$edge + $keepout_half}] [$box yMax]
}

# Each count bank's read-modify-write registers are guided to a strip in front of its pins.
set depth [expr {min($count_guide_depth, $count_gap / 2.0 - $macro_halo)}]
foreach {bank side edge} [expr {$count_guide_type eq "none" ? {} : $count_edges}] {
  set guide_top [expr {$count_top + $count_guide_rise}]
  if {$side eq "west"} {
    set box [list [expr {$edge - $macro_halo - $depth}] $count_bottom [expr {$edge - $macro_halo}] $guide_top]
  } else {
    set box [list [expr {$edge + $macro_halo}] $count_bottom [expr {$edge + $macro_halo + $depth}] $guide_top]
  }
  set name "guide_[regsub -all {[^A-Za-z0-9]+} $bank _]"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $count_guide_type
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region $name]
  set prefix "[join [lrange [split $bank .] 0 end-$count_guide_levels] .]."
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[string first $prefix $inst_name] != 0} continue
    if {[string match $count_guide_registers [string range $inst_name [string length $prefix] end]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} { error "no read-modify-write registers found for $bank under $prefix" }
  puts "guide $name: [format {%.2f %.2f %.2f %.2f} {*}$box], $members instances"
}

# The context table's read data: a bit whose only load is one gate has that gate guided to a box beside the
# table's read-data pins, so that the bit leaves its pin toward the strip and does not cross the table's edge.
# table_read_guide gives the box as x from the pin edge and y from the lowest and highest read-data pin.
if {[llength $table_read_guide]} {
  set inst [$block findInst $context_table]
  set edge [um [expr {[$inst getOrient] in {MY R180} ? [[$inst getBBox] xMax] : [[$inst getBBox] xMin]}]]
  set side [expr {[$inst getOrient] in {MY R180} ? 1 : -1}]
  set read_iterms [lsearch -all -inline -glob [lmap iterm [$inst getITerms] {
    expr {[string match rd_out* [[$iterm getMTerm] getName]] ? $iterm : ""}
  }] ?*]
  set pin_ys [lmap iterm $read_iterms { um [[$iterm getBBox] yMin] }]
  set pin_low [tcl::mathfunc::min {*}$pin_ys]
  set pin_high [tcl::mathfunc::max {*}$pin_ys]
  lassign $table_read_guide dx0 dy0 dx1 dy1
  set xa [expr {$edge + $side * $dx0}]
  set xb [expr {$edge + $side * $dx1}]
  set box [list [expr {max(min($xa, $xb), $x0)}] [expr {max($pin_low + $dy0, $y0)}] \
    [expr {min(max($xa, $xb), $x1)}] [expr {min($pin_high + $dy1, $y1)}]]
  set region [odb::dbRegion_create $block guide_table_read]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  set group [odb::dbGroup_create $region guide_table_read]
  set members 0
  foreach iterm $read_iterms {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set loads [lsearch -all -inline -not -exact [lmap other [$net getITerms] { $other getInst }] $inst]
    if {[llength $loads] == 1} {
      $group addInst [lindex $loads 0]
      incr members
    }
  }
  if {!$members} { error "no single read-data loads found for $context_table" }
  puts "guide guide_table_read: [format {%.2f %.2f %.2f %.2f} {*}$box], $members instances of [llength $read_iterms] read-data pins"
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins, each where the pin order puts it, so that a rebuild keeps them where the chip routes to them
# the configuration's pin order (flow/pin_order.txt, or the derivative's own)
set pin_order [expr {[info exists env(FLOW_PIN_ORDER)] ? $env(FLOW_PIN_ORDER) : [file join [file dirname [info script]] pin_order.txt]}]
set channel [open $pin_order]
set placed {}
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] ne "pin"} continue
  lassign $line - port edge along layer x y
  if {[$block findBTerm $port] eq "NULL"} { error "$pin_order names $port, which is no port" }
  place_pin -pin_name $port -layer $layer -location [list $x $y]
  lappend placed $port
}
close $channel
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} { error "$pin_order has no place for [$bterm getName]" }
}
puts "pins placed from $pin_order: [llength $placed]"

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_supplies

report_design_area
save_stage floorplan

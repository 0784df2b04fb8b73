# Spare cells for metal-only fixes: clusters of gates, a scan flop and two tie cells, fixed in the rows before
# global placement, so that placement, the clock tree and the repairs work around them. The set and its reasons
# stand in doc/spec.rst (Spare cells) and the counts in flow/settings.tcl.
#
# Each cluster is named spare_cNN: its cells spare_cNN_<kind>[_k] and spare_cNN_tiehi / spare_cNN_tielo, its tie
# nets spare_cNN_hi and spare_cNN_lo. Every spare input sits on a tie net of its own cluster, so a fix only
# rewires; outputs drive nothing. The flop sits on the clock net, so that the tree builder gives it a leaf and a
# fix can use it without touching the tree; it is in no scan chain.

source [file join [file dirname [info script]] setup.tcl]
set reports [stage_reports spares]
load_stage scan_swap

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / $dbu} }]
lassign $core_box core_x0 core_y0 core_x1 core_y1

# Macro boxes with their halo: no register stands there, and no cluster either.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] / $dbu - $macro_halo}] [expr {[$box yMin] / $dbu - $macro_halo}] \
    [expr {[$box xMax] / $dbu + $macro_halo}] [expr {[$box yMax] / $dbu + $macro_halo}]]
}

proc in_boxes {x y boxes {grow 0}} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $grow && $x <= $x1 + $grow && $y >= $y0 - $grow && $y <= $y1 + $grow} { return 1 }
  }
  return 0
}

# Points where registers may stand (the standard-cell area), and places a cluster may take: inside the core by
# spare_edge, clear of the macros by spare_edge and outside the keep-out boxes.
set targets {}
for {set x [expr {$core_x0 + $spare_sample / 2}]} {$x < $core_x1} {set x [expr {$x + $spare_sample}]} {
  for {set y [expr {$core_y0 + $spare_sample / 2}]} {$y < $core_y1} {set y [expr {$y + $spare_sample}]} {
    if {![in_boxes $x $y $macro_boxes]} { lappend targets [list $x $y] }
  }
}
set keepouts {}
foreach {x0 y0 x1 y1} $spare_keepouts { lappend keepouts [list $x0 $y0 $x1 $y1] }
# boxes measured from the context table's pin edge, bottom and top
if {[llength $spare_keepouts_context]} {
  set context [lindex [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set inst
  }] 0]
  set box [$context getBBox]
  set edge [expr {([$context getOrient] in {MY R180} ? [$box xMax] : [$box xMin]) / $dbu}]
  foreach {dx0 dy0 dx1 dy1} $spare_keepouts_context {
    set keepout [list [expr {$edge + $dx0}] [expr {[$box yMin] / $dbu + $dy0}] [expr {$edge + $dx1}] \
      [expr {[$box yMax] / $dbu + $dy1}]]
    lappend keepouts $keepout
    puts [format "spares: keep-out %.2f %.2f %.2f %.2f beside the context table" {*}$keepout]
  }
}
proc legal_place {x y} {
  global core_x0 core_y0 core_x1 core_y1 spare_edge macro_boxes keepouts
  if {$x < $core_x0 + $spare_edge || $x > $core_x1 - $spare_edge} { return 0 }
  if {$y < $core_y0 + $spare_edge || $y > $core_y1 - $spare_edge} { return 0 }
  if {[in_boxes $x $y $macro_boxes $spare_edge]} { return 0 }
  if {[in_boxes $x $y $keepouts $spare_edge]} { return 0 }
  return 1
}
set candidates {}
for {set x $core_x0} {$x < $core_x1} {set x [expr {$x + $spare_sample}]} {
  for {set y $core_y0} {$y < $core_y1} {set y [expr {$y + $spare_sample}]} {
    if {[legal_place $x $y]} { lappend candidates [list $x $y] }
  }
}

# A regular grid of pitch spare_pitch first, each point moved to the nearest legal place within half a pitch;
# then, while any point of the standard-cell area lies farther than spare_cover from every cluster, the place
# that covers most such points.
proc nearest_candidate {x y limit} {
  global candidates
  set best ""
  set best_distance $limit
  foreach candidate $candidates {
    lassign $candidate cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} { set best $candidate; set best_distance $distance }
  }
  return $best
}
lassign $spare_pitch pitch_x pitch_y
set columns [expr {int(ceil(($core_x1 - $core_x0) / $pitch_x))}]
set grid_rows [expr {int(ceil(($core_y1 - $core_y0) / $pitch_y))}]
set step_x [expr {($core_x1 - $core_x0) / $columns}]
set step_y [expr {($core_y1 - $core_y0) / $grid_rows}]
set centres {}
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$core_x0 + ($i + 0.5) * $step_x}]
    set y [expr {$core_y0 + ($j + 0.5) * $step_y}]
    set place [nearest_candidate $x $y [expr {($step_x + $step_y) / 4}]]
    if {$place ne ""} { lappend centres $place }
  }
}
proc uncovered {targets centres} {
  global spare_cover
  set left {}
  foreach target $targets {
    lassign $target x y
    set near 0
    foreach centre $centres {
      lassign $centre cx cy
      if {abs($cx - $x) + abs($cy - $y) <= $spare_cover} { set near 1; break }
    }
    if {!$near} { lappend left $target }
  }
  return $left
}
set left [uncovered $targets $centres]
set grid_count [llength $centres]
while {[llength $left]} {
  set best ""
  set best_count 0
  foreach candidate $candidates {
    lassign $candidate cx cy
    set count 0
    foreach target $left {
      lassign $target x y
      if {abs($cx - $x) + abs($cy - $y) <= $spare_cover} { incr count }
    }
    if {$count > $best_count} { set best $candidate; set best_count $count }
  }
  if {$best eq ""} { error "spares: [llength $left] points of the standard-cell area can't be covered, first [lindex $left 0]" }
  lappend centres $best
  set left [uncovered $left [list $best]]
}
puts "spares: [llength $centres] clusters ($grid_count from the grid of $columns x $grid_rows, [expr {[llength $centres] - $grid_count}] added to cover)"

# Rows, and what already stands in them (taps, macros): each cluster's two rows take its cells side by side in
# free sites from the centre outwards.
set site [expr {round($site_width * $dbu)}]
# Rows that the macros split share a y: they count as one, with the gaps between their pieces taken.
set pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend pieces [list [$box yMin] [$box yMax] [$row getOrient]] [list [$box xMin] [$box xMax]]
}
set rows {}
set occupied [dict create]
proc occupy {row_index x0 x1} {
  global occupied
  dict lappend occupied $row_index [list $x0 $x1]
}
foreach key [lsort -integer -index 0 [dict keys $pieces]] {
  lassign $key y0 y1 orient
  set spans [lsort -integer -index 0 [dict get $pieces $key]]
  set row_index [llength $rows]
  lappend rows [list $y0 $y1 [lindex $spans 0 0] [lindex $spans end 1] $orient]
  for {set k 1} {$k < [llength $spans]} {incr k} {
    occupy $row_index [lindex $spans [expr {$k - 1}] 1] [lindex $spans $k 0]
  }
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  set index 0
  foreach row $rows {
    lassign $row ry0 ry1
    if {[$box yMin] < $ry1 && [$box yMax] > $ry0} { occupy $index [$box xMin] [$box xMax] }
    incr index
  }
}
proc free_x {row_index want width} {
  global occupied rows site
  lassign [lindex $rows $row_index] - - rx0 rx1
  set spans [expr {[dict exists $occupied $row_index] ? [dict get $occupied $row_index] : {}}]
  for {set shift 0} {$shift < 400} {incr shift} {
    foreach sign {1 -1} {
      set x [expr {$want + $sign * $shift * $site}]
      set x [expr {$rx0 + (($x - $rx0) / $site) * $site}]
      if {$x < $rx0 || $x + $width > $rx1} continue
      set clear 1
      foreach span $spans {
        lassign $span s0 s1
        if {$x < $s1 && $x + $width > $s0} { set clear 0; break }
      }
      if {$clear} { return $x }
    }
  }
  error "spares: no free sites in row $row_index near [expr {$want / 1000.0}] um"
}

# The cells, by kind from spare_kinds with spare_masters, spare_counts, spare_rows and spare_ties: the first row
# of a cluster takes the flop, the buffer, the XOR, the AND-OR, the OR-AND and the high tie; the second the rest
# and the low tie.
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} { error "spares: the clock port has no net" }
set made 0
set index 0
set places {}
foreach centre [lsort -real -index 1 [lsort -real -index 0 $centres]] {
  lassign $centre cx cy
  set cluster [format "spare_c%02d" $index]
  incr index
  set row_index 0
  foreach row $rows {
    if {[lindex $row 1] / $dbu > $cy} break
    incr row_index
  }
  set row_index [expr {min($row_index, [llength $rows] - 2)}]
  set high [odb::dbNet_create $block ${cluster}_hi]
  set low [odb::dbNet_create $block ${cluster}_lo]
  set cells {}
  foreach kind $spare_kinds master $spare_masters count $spare_counts first_row $spare_rows tie $spare_ties {
    for {set k 0} {$k < $count} {incr k} {
      set name [expr {$count > 1 ? "${cluster}_${kind}_$k" : "${cluster}_$kind"}]
      lappend cells $name $master [expr {$first_row ? $row_index : $row_index + 1}] $tie
    }
  }
  lappend cells ${cluster}_tiehi $spare_tie_high $row_index - ${cluster}_tielo $spare_tie_low [expr {$row_index + 1}] -
  # cells of one row are laid from the centre, alternately right and left of it
  set cursor [dict create]
  foreach {name master_name cell_row tie} $cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    set width [$master getWidth]
    if {![dict exists $cursor $cell_row]} { dict set cursor $cell_row [expr {round($cx * $dbu)}] }
    set x [free_x $cell_row [dict get $cursor $cell_row] $width]
    dict set cursor $cell_row [expr {$x + $width}]
    lassign [lindex $rows $cell_row] ry0 - - - orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $ry0
    $inst setPlacementStatus FIRM
    occupy $cell_row $x [expr {$x + $width}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK" && $spare_flop_clock eq "tree"} {
        $iterm connect $clock_net
      } elseif {$tie eq "hi"} {
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    if {$name eq "${cluster}_tiehi"} { [$inst findITerm H] connect $high }
    if {$name eq "${cluster}_tielo"} { [$inst findITerm L] connect $low }
    if {$master_name ne $spare_flop} { $inst setDoNotTouch 1 }
    incr made
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  lappend places [format "%s %.2f %.2f" $cluster $cx $cy]
}

# The tie nets stay on M2 and M3, so that a fix which takes a spare input off its tie trims those layers only.
set_net_routing -layers M2-M3 [get_nets {spare_c*_hi spare_c*_lo}]

set file [open $reports/clusters.txt w]
puts $file [join $places \n]
close $file
puts "spares: $made cells in $index clusters"

global_connect
check_supplies
check_constraints $reports/check_setup.rpt
save_stage spares

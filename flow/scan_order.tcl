# Scan chains ordered along the clock tree, once the tree exists: sourced by the clock-tree stage before repair.
#
# The first stitch (scan_stitch.tcl) follows placement alone, so neighbours in a chain can hang on leaves far apart
# in the tree, with the tree's skew between them, and the shift path from one flop to the next then needs hold
# cells. Here the tree is walked depth first from the clock port: at each clock net, the flops it clocks and the
# branches it drives are taken nearest first from where the walk stands, so that flops of one leaf follow each
# other and a chain passes to a sibling leaf, under the same parent, before it moves further up the tree. The walk
# is cut into the same number of balanced chains as before; each chain keeps its scan_in and scan_out port, and
# the port buffers stay in place.

proc scan_order_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_order_is_flop {inst} { return [expr {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]}] }

# Tree cells: buffers, inverters and clock gates on the clock network; their output net is a child of their input's.
proc scan_order_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# Items that hang on a clock net: flops (by instance) and branches (by net), with the sinks' mean place of each.
proc scan_order_collect {net} {
  global scan_order_items scan_order_centre scan_order_flop_count
  if {[info exists scan_order_items($net)]} { return }
  set items {}
  set sx 0
  set sy 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[scan_order_is_flop $inst]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      lassign [scan_order_location $inst] x y
      lappend items [list flop $inst $x $y]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    } elseif {[regexp {^(BUF|INV|ICG|CKINV)} $master]} {
      set pin [[$iterm getMTerm] getName]
      if {[string match ICG* $master] && $pin ne "CLK"} continue
      set child [scan_order_output_net $inst]
      if {$child eq "NULL"} continue
      scan_order_collect $child
      set child_count $scan_order_flop_count($child)
      if {!$child_count} continue
      lassign $scan_order_centre($child) x y
      lappend items [list branch $child $x $y]
      set sx [expr {$sx + $x * $child_count}]
      set sy [expr {$sy + $y * $child_count}]
      incr count $child_count
    }
  }
  set scan_order_items($net) $items
  set scan_order_flop_count($net) $count
  set scan_order_centre($net) [expr {$count ? [list [expr {$sx / $count}] [expr {$sy / $count}]] : {0 0}}]
}

# Depth-first walk: the nearest item first, from the place where the walk stands.
proc scan_order_walk {net} {
  global scan_order_items scan_order_cursor scan_order_sequence
  set left $scan_order_items($net)
  while {[llength $left]} {
    lassign $scan_order_cursor cx cy
    set best 0
    set best_distance -1
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 2] - $cx) + abs([lindex $item 3] - $cy)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] kind object x y
    set left [lreplace $left $best $best]
    if {$kind eq "flop"} {
      lappend scan_order_sequence $object
      set scan_order_cursor [list $x $y]
    } else {
      scan_order_walk $object
    }
  }
}

# Follows a port's net forward through buffers and inverters to the net that reaches a scan input.
proc scan_order_head_net {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[scan_order_is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} { return $net }
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        if {$next ne "NULL"} { error "scan order: $port fans out before its first scan input" }
        set next [scan_order_output_net $inst]
      }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  error "scan order: $port reaches no scan input"
}

# Follows a port's net back through buffers and inverters to the input pin that reads the last flop of its chain.
# A buffer whose output also reads elsewhere ends the walk, so that its other loads keep their driver.
proc scan_order_tail_pin {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set reader $bterm
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { incr loads }
    }
    if {$driver eq "NULL"} { error "scan order: $port has no driver" }
    set inst [$driver getInst]
    if {[scan_order_is_flop $inst]} { return $reader }
    if {$loads + [llength [$net getBTerms]] > 1} { return $reader }
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} { error "scan order: $port is driven by [$inst getName]" }
    set reader [$inst findITerm A]
    set net [$reader getNet]
  }
  error "scan order: $port reaches no flop"
}

proc scan_order_chains {chains report} {
  global scan_order_items scan_order_centre scan_order_flop_count scan_order_cursor scan_order_sequence
  array unset scan_order_items
  array unset scan_order_centre
  array unset scan_order_flop_count
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] { if {[scan_order_is_flop $inst]} { lappend flops $inst } }

  # the ports' ends of the chains, before anything is rewired
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend heads [scan_order_head_net "scan_in\[$chain\]"]
    lappend tails [scan_order_tail_pin "scan_out\[$chain\]"]
  }

  # the walk, from the clock port's net
  set root [[$block findBTerm clk] getNet]
  scan_order_collect $root
  set core [$block getCoreArea]
  set scan_order_cursor [list [$core xMin] [$core yMax]]
  set scan_order_sequence {}
  scan_order_walk $root
  if {[llength $scan_order_sequence] != [llength $flops]} {
    error "scan order: the walk of the tree reached [llength $scan_order_sequence] of [llength $flops] scan flops"
  }

  # Nets that fed scan inputs between flops; buffers and inverters left without a load on them go afterwards.
  set old_nets {}
  foreach flop $flops {
    set net [[$flop findITerm SI] getNet]
    if {$net ne "NULL" && $net ni $heads} { lappend old_nets $net }
  }
  foreach flop $flops { [$flop findITerm SI] disconnect }

  set count [llength $scan_order_sequence]
  set base [expr {$count / $chains}]
  set extra [expr {$count % $chains}]
  set start 0
  set file [open $report w]
  set crossings 0
  set parent_crossings 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$base + ($chain < $extra)}]
    set members [lrange $scan_order_sequence $start [expr {$start + $length - 1}]]
    incr start $length
    set previous [lindex $heads $chain]
    set previous_leaf ""
    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_q_[$flop getId]"]
        $output connect $previous
      }
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr crossings
        if {[scan_order_parent $leaf] ne [scan_order_parent $previous_leaf]} { incr parent_crossings }
      }
      set previous_leaf $leaf
    }
    set tail [lindex $tails $chain]
    $tail disconnect
    $tail connect $previous
    puts $file "chain $chain length $length: [join [lmap flop $members { $flop getName }] { }]"
  }
  close $file

  set removed 0
  set pending [lsort -unique $old_nets]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[llength [$net getBTerms]]} continue
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads || $driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} { lappend pending $input }
  }
  puts [format "scan order: %d flops in %d chains of %d or %d; %d links change leaf, %d of them change parent too; %d buffers and inverters between flops removed" \
    $count $chains $base [expr {$base + 1}] $crossings $parent_crossings $removed]
}

# the clock net that drives a leaf net's driver
proc scan_order_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set pin [$inst findITerm $input]
      if {$pin ne "NULL"} { return [$pin getNet] }
    }
  }
  return NULL
}

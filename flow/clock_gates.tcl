# Clock gates whose loads see too much slew at the largest gate size. The tree builder hangs the leaf buffers of
# a gated branch straight on the gate, so a branch whose registers stand in two places far apart drives both
# stretches of wire from the gate. Such a gate keeps the group of loads nearer to it and a clock buffer beside it
# takes the other group, which moves the long wire off the gate.

proc gate_net_loads {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isClocked]} { lappend loads $iterm }
  }
  return [list $net $loads]
}

proc worst_load_slew {loads} {
  set worst 0.0
  foreach iterm $loads {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Two groups of load places: seeded with the loads nearest to and farthest from the gate, then moved to the
# nearer centre for a few rounds. Returns the group whose centre lies farther from the gate.
proc far_group {gate loads} {
  lassign [$gate getLocation] gate_x gate_y
  set places {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend places [list $x $y [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $iterm]
  }
  set places [lsort -real -index 2 $places]
  set centres [list [lrange [lindex $places 0] 0 1] [lrange [lindex $places end] 0 1]]
  for {set round 0} {$round < 8} {incr round} {
    set groups {{} {}}
    foreach place $places {
      lassign $place x y
      set distances [lmap centre $centres { expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])} }]
      set index [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
      lset groups $index [concat [lindex $groups $index] [list $place]]
    }
    set centres [lmap group $groups {
      if {![llength $group]} { list $gate_x $gate_y } else {
        list [expr {[tcl::mathop::+ {*}[lmap place $group { lindex $place 0 }]] / [llength $group]}] \
          [expr {[tcl::mathop::+ {*}[lmap place $group { lindex $place 1 }]] / [llength $group]}]
      }
    }]
  }
  set reach [lmap centre $centres { expr {abs([lindex $centre 0] - $gate_x) + abs([lindex $centre 1] - $gate_y)} }]
  set far [expr {[lindex $reach 0] > [lindex $reach 1] ? 0 : 1}]
  return [lmap place [lindex $groups $far] { lindex $place 3 }]
}

# The far group moves to a copy of the gate beside it, on the gate's own clock and enable nets. Both groups then
# stand one gate below the tree's leaf, as the tree builder balanced them, where a buffer would add its delay to
# the far group alone. Each gate then drives part of the loads and switches sooner, so both groups are clocked
# earlier than the tree builder balanced them: in the compact outline the near group of u_ingress.u_i1_gate by
# 15 ps, which made it the layout's earliest flops.
proc clone_gate {gate far} {
  set block [ord::get_db_block]
  set name "[$gate getName]_split"
  set clone [odb::dbInst_create $block [$gate getMaster] $name]
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "GCLK"} continue
    [$clone findITerm [[$iterm getMTerm] getName]] connect $net
  }
  set net [odb::dbNet_create $block "${name}_gclk"]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [$gate getLocation] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
}

proc split_gate_nets {limit buffer report} {
  set file [open $report w]
  if {$limit <= 0} {
    puts $file "gate splits: off"
    close $file
    return
  }
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set largest "ICGx[lindex $::clock_gate_sizes end]_*"
  set splits 0
  foreach gate [$block getInsts] {
    if {![string match $largest [[$gate getMaster] getName]]} continue
    lassign [gate_net_loads $gate] net loads
    set before [worst_load_slew $loads]
    if {$before <= $limit || [llength $loads] < 2} continue
    set far [far_group $gate $loads]
    if {![llength $far] || [llength $far] == [llength $loads]} continue
    if {$buffer eq "clone"} {
      clone_gate $gate $far
    } else {
      set pins [lmap iterm $far { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
      lassign [$gate getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $buffer -load_pins $pins -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clksplit -net_name clksplit
    }
    estimate_parasitics -placement
    set after [worst_load_slew [lindex [gate_net_loads $gate] 1]]
    puts $file [format "%s: %d of %d loads behind %s, worst load slew %.1f to %.1f ps" [$gate getName] [llength $far] \
      [llength $loads] [expr {$buffer eq "clone" ? "a copy of the gate" : $buffer}] $before $after]
    incr splits
  }
  puts $file "gate splits: $splits"
  close $file
  puts "gate splits: $splits, see $report"
}

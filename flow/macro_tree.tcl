# Macro clock gates on a clock tree of their own: sourced by the clock-tree stage after macro_clocks.tcl, with
# macro_clock_tree set.
#
# Every macro clock pin sits behind a clock gate of its own. As sinks of the register tree these gates carry the
# insertion delay of gate, strong buffer and the pin's 25 fF (about 60 ps at SS on the placement's estimate),
# which the tree builder balances against the registers; the step that then moves them up the tree (macro_clocks.tcl)
# gets as many levels as the nets above them happen to carry, and the hold cells at the macro inputs follow that
# (run r33). Here the gates leave the clock net before the register tree is built, so that the tree builder
# neither balances them nor clusters them with the registers and the other gates. Once the register tree stands,
# the gates take a tree of their own from the clock port, built for the least spread with no regard to the
# registers, and the tree builder buffers each gate's own net to its macro pin. The register tree then takes
# buffers at its root until the macro pins' mean arrival lies the given advance before the registers' mean
# arrival on the placement's estimate: the macros sample their inputs early, so that each input's hold need of
# 50 ps falls by that much, and launch their read data early, whatever the register tree's shape.

# The macro clock pins, and the clock inputs of their gates.
proc macro_tree_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      set mover [macro_clock_mover $iterm]
      if {$mover eq $iterm} { error "macro clock tree: [$inst getName]/[[$iterm getMTerm] getName] has no clock gate" }
      lappend gates [list $iterm $mover]
    }
  }
  if {![llength $gates]} { error "macro clock tree: no macro clock pin found" }
  return $gates
}

# Before the register tree: the gates leave the clock net.
proc macro_tree_detach {gates} {
  foreach gate $gates {
    lassign $gate pin mover
    if {[$mover getNet] ne "NULL"} { $mover disconnect }
  }
}

# Mean clock arrival of the macro pins and of the registers (ps).
proc macro_tree_means {gates} {
  set sum 0.0
  foreach gate $gates {
    set pin [lindex $gate 0]
    set sum [expr {$sum + [clock_arrival [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]]}]
  }
  set macro_mean [expr {$sum / [llength $gates]}]
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![$master isSequential] || [$master isBlock]} continue
    if {[string match ICG* [$master getName]]} continue
    set sum [expr {$sum + [clock_arrival [get_pins [$inst getName]/CLK]]}]
    incr count
  }
  return [list $macro_mean [expr {$sum / $count}]]
}

# After the register tree: the gates' own tree from the clock port, then buffers at the register tree's root
# (delay_buffer, at most most_delays of them) until the macro pins lead the registers by the advance (ps).
proc macro_clock_tree {gates advance root_buffer delay_buffer most_delays report} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
  if {[llength $loads] != 1} { error "macro clock tree: the clock port drives [llength $loads] cells, not the register tree's root alone" }
  set register_root [[lindex $loads 0] getInst]
  lassign [$register_root getLocation] root_x root_y

  set tree [odb::dbNet_create $block macro_clock]
  $tree setSigType CLOCK
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_buffer] macro_clock_root]
  $root setLocation $root_x $root_y
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $tree
  set nets [list macro_clock]
  foreach gate $gates {
    set mover [lindex $gate 1]
    $mover connect $tree
    set gate_net [[[$mover getInst] findITerm GCLK] getNet]
    if {[$gate_net getName] ni $nets} { lappend nets [$gate_net getName] }
  }
  clock_tree_synthesis -clk_nets $nets -buf_list $::clock_buffers -root_buf $root_buffer -no_timing
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  lassign [macro_tree_means $gates] macro_mean register_mean
  set file [open $report w]
  puts $file [format "macro clock tree: %d macro clock pins behind %d gates, from the clock port beside %s" \
    [llength $gates] [expr {[llength $nets] - 1}] [$register_root getName]]
  puts $file [format "root delay 0: macro pins' mean %.1f ps, registers' mean %.1f ps" $macro_mean $register_mean]
  set delays 0
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
  while {$register_mean - $macro_mean < $advance && $delays < $most_delays} {
    incr delays
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [$register_root getName]/A] -location $location \
      -buffer_name clock_root_delay -net_name clock_root_delay
    estimate_parasitics -placement
    lassign [macro_tree_means $gates] macro_mean register_mean
    puts $file [format "root delay %d: macro pins' mean %.1f ps, registers' mean %.1f ps" $delays $macro_mean $register_mean]
  }
  foreach gate $gates {
    set pin [lindex $gate 0]
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    puts $file [format "%s %.1f ps" $name [clock_arrival [get_pins $name]]]
  }
  close $file
  if {$register_mean - $macro_mean < $advance} {
    error [format "macro clock tree: the macro pins lead the registers by %.1f ps with %d root delays, short of %s ps" \
      [expr {$register_mean - $macro_mean}] $delays $advance]
  }
  puts [format "macro clock tree: %d macro clock pins %.1f ps before the registers' mean, %d root delay buffers; see %s" \
    [llength $gates] [expr {$register_mean - $macro_mean}] $delays $report]
}

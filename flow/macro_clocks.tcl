# Macro clocks taken earlier than the registers', once the tree exists: sourced by the clock-tree stage.
#
# Every macro clock pin sits behind a clock gate of its own, with a strong buffer between gate and pin for the pin's
# 25 fF, and the tree builder balances it against the registers. Here the gate's clock input moves up the tree,
# up to macro_clock_levels levels, each time to the input net of the tree cell that drove it, as long as the
# gate's clock pin keeps a slew within macro_clock_slew on the placement's estimate; a cell left without a load goes. The macro then samples its inputs earlier and launches its read data earlier: each input's hold
# need of 50 ps falls by the time taken out, and the read paths, which limit the clock, gain it; the write and
# address paths into the macros, which have the most room, pay it.

proc macro_clock_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}

proc macro_clock_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# The cell whose clock input moves: the macro pin's gate, behind at most one buffer, or the pin itself.
proc macro_clock_mover {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 2} {incr depth} {
    set driver [macro_clock_driver $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} { return [$cell findITerm CLK] }
    if {![string match BUF* $master] || [macro_clock_loads $net] != 1} break
    set net [[$cell findITerm A] getNet]
  }
  return $iterm
}

# The next size of a clock buffer or clock gate, or nothing at the largest.
proc larger_clock_master {master} {
  if {![regexp {^(BUF|ICG)x([0-9a-z]+)_ASAP7_75t_(L|SL)$} $master -> family size flavor]} { return "" }
  set sizes [expr {$family eq "BUF" ? $::clock_buffer_sizes : $::clock_gate_sizes}]
  set index [lsearch -exact $sizes $size]
  if {$index < 0 || $index == [llength $sizes] - 1} { return "" }
  return ${family}x[lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$flavor
}

proc advance_macro_clocks {levels slew_limit report {upsize 0}} {
  set block [ord::get_db_block]
  set file [open $report w]
  set moves 0
  set removed 0
  set refused 0
  set upsized {}
  set pins 0
  set macros {}
  foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      incr pins
      set mover [macro_clock_mover $iterm]
      set mover_name "[[$mover getInst] getName]/[[$mover getMTerm] getName]"
      set passed {}
      set note ""
      while {[llength $passed] < $levels} {
        set net [$mover getNet]
        set driver [macro_clock_driver $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {![string match BUF* $master]} break
        set parent [[$cell findITerm A] getNet]
        if {$parent eq "NULL" || [macro_clock_driver $parent] eq "NULL"} break
        $mover disconnect
        $mover connect $parent
        # A net higher up spans more of the die: the move stands only if the gate's clock pin keeps its slew.
        estimate_parasitics -placement
        set slew [get_property [get_pins $mover_name] slew_max]
        # Where the slew is over, the new net's driver may take up to $upsize larger sizes to carry the gate;
        # without that, a gate whose move misses by a few ps stays balanced with the registers and its macro's
        # inputs need hold cells (run r16).
        set upper [[macro_clock_driver $parent] getInst]
        set upper_master [[$upper getMaster] getName]
        set steps 0
        while {$slew > $slew_limit && $steps < $upsize} {
          set larger [larger_clock_master [[$upper getMaster] getName]]
          if {$larger eq ""} break
          replace_cell [get_cells [$upper getName]] $larger
          incr steps
          estimate_parasitics -placement
          set slew [get_property [get_pins $mover_name] slew_max]
        }
        if {$slew > $slew_limit} {
          if {$steps} { replace_cell [get_cells [$upper getName]] $upper_master }
          $mover disconnect
          $mover connect $net
          set note [format " (a level more gave %.1f ps at the gate)" $slew]
          incr refused
          break
        }
        if {$steps} {
          lappend upsized "[$upper getName] $upper_master to [[$upper getMaster] getName]"
        }
        lappend passed "[$cell getName] ($master)"
        if {![macro_clock_loads $net]} {
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $net
          incr removed
        }
      }
      incr moves [llength $passed]
      puts $file "[$inst getName]/[[$iterm getMTerm] getName] by $mover_name: up [llength $passed]: [join $passed {, }]$note"
    }
  }
  foreach line $upsized { puts $file "upsized for a move: $line" }
  close $file
  if {!$pins} { error "macro clocks: no macro clock pin found" }
  puts "macro clocks: $pins macro clock pins moved up $moves levels in all (at most $levels each); $refused moves refused\
    for a slew over $slew_limit ps; [llength $upsized] tree drivers upsized for a move; $removed tree buffers left\
    without a load removed"
}

# Macro clocks taken earlier than the registers', once the tree exists: sourced by the clock-tree stage.
#
# Every macro clock pin sits behind a clock gate of its own, with a strong buffer between gate and pin for the pin's
# 25 fF, and the tree builder balances it against the registers. Here the gate's clock input moves up the tree,
# up to macro_clock_levels levels, each time to the input net of the tree cell that drove it, as long as the
# gate's clock pin keeps a slew within macro_clock_slew on the placement's estimate; a cell left without a load goes. The macro then samples its inputs earlier and launches its read data earlier: each input's hold
# need of 50 ps falls by the time taken out, and the read paths, which limit the clock, gain it; the write and
# address paths into the macros, which have the most room, pay it.
#
# The gate's new net also clocks registers, through the other cells on it and, where its driver takes a larger
# size, through the cells beside that driver. A balancing buffer with a single load that takes the gate and its
# wire clocks its registers later, and a driver made larger clocks its registers earlier, each by up to 24 ps in
# the compact outline, where the moves took the flops' skew at SS from 26 to 55 ps on the placement's estimate.
# With macro_clock_skew set, a move stands only if the registers behind the cells that it shifts stay within that
# skew.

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

# Arrival of the rising clock at a pin (ps), the latest over the corners.
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} { return 0.0 }
  return [sta::time_sta_ui [$path arrival]]
}

# Each tree cell's earliest and latest register arrival below it, and its own output pin with that pin's arrival,
# all as the tree builder left them; registers count as cells of their own, by their clock pin. Returns the
# earliest and latest arrival of all registers.
proc macro_clock_spans {} {
  global macro_clock_span macro_clock_origin
  array unset macro_clock_span
  array unset macro_clock_origin
  set lowest ""
  set highest ""
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![$master isSequential] || [$master isBlock]} continue
    if {[string match ICG* [$master getName]]} continue
    set name [$inst getName]
    set arrival [clock_arrival [get_pins $name/CLK]]
    set macro_clock_span($name) [list $arrival $arrival]
    set macro_clock_origin($name) [list $name/CLK $arrival]
    if {$lowest eq "" || $arrival < $lowest} { set lowest $arrival }
    if {$highest eq "" || $arrival > $highest} { set highest $arrival }
    set net [$clock_pin getNet]
    while {1} {
      set driver [macro_clock_driver $net]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      set cell_name [$cell getName]
      if {[info exists macro_clock_span($cell_name)]} {
        lassign $macro_clock_span($cell_name) low high
        set macro_clock_span($cell_name) [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
      } else {
        set macro_clock_span($cell_name) [list $arrival $arrival]
        set pin $cell_name/[[$driver getMTerm] getName]
        set macro_clock_origin($cell_name) [list $pin [clock_arrival [get_pins $pin]]]
      }
      set input [$cell findITerm A]
      if {$input eq "NULL"} { set input [$cell findITerm CLK] }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
  }
  return [list $lowest $highest]
}

# The cells whose clock a move onto a net can shift: the net's loads, its driver and the cells beside that driver.
proc macro_clock_watch {net} {
  global macro_clock_span
  set driver [macro_clock_driver $net]
  set nets [list $net]
  if {$driver ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
  }
  set cells {}
  foreach watched $nets {
    foreach iterm [$watched getITerms] {
      set name [[$iterm getInst] getName]
      if {[info exists macro_clock_span($name)] && $name ni $cells} { lappend cells $name }
    }
  }
  return $cells
}

# Earliest and latest register arrival once the watched cells' shifts since the tree builder are added to a window.
proc macro_clock_window {cells window} {
  global macro_clock_span macro_clock_origin
  lassign $window lowest highest
  foreach name $cells {
    lassign $macro_clock_origin($name) pin origin
    set shift [expr {[clock_arrival [get_pins $pin]] - $origin}]
    lassign $macro_clock_span($name) low high
    set lowest [expr {min($lowest, $low + $shift)}]
    set highest [expr {max($highest, $high + $shift)}]
  }
  return [list $lowest $highest]
}

proc advance_macro_clocks {levels slew_limit report {upsize 0} {skew_limit ""}} {
  set block [ord::get_db_block]
  set file [open $report w]
  set moves 0
  set removed 0
  set refused 0
  set skewed 0
  set upsized {}
  set pins 0
  set macros {}
  foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
  if {$skew_limit ne ""} {
    set window [macro_clock_spans]
    set tree_skew [expr {[lindex $window 1] - [lindex $window 0]}]
  }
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
        set widened ""
        if {$skew_limit ne "" && $slew <= $slew_limit} {
          set widened [macro_clock_window [macro_clock_watch $parent] $window]
          set skew [expr {[lindex $widened 1] - [lindex $widened 0]}]
        }
        # Where the tree builder left more than the bound, a move may not widen it; 0.05 ps absorbs rounding.
        if {$slew > $slew_limit || ($widened ne "" && $skew > max($skew_limit, $tree_skew) + 0.05)} {
          if {$steps} { replace_cell [get_cells [$upper getName]] $upper_master }
          $mover disconnect
          $mover connect $net
          if {$slew > $slew_limit} {
            set note [format " (a level more gave %.1f ps at the gate)" $slew]
            incr refused
          } else {
            set note [format " (a level more gave the registers a skew of %.1f ps)" $skew]
            incr skewed
          }
          break
        }
        if {$widened ne ""} { set window $widened }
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
  if {$skew_limit ne ""} {
    puts $file [format "register skew: %.1f ps from the tree builder, at most %.1f ps after the moves" $tree_skew \
      [expr {[lindex $window 1] - [lindex $window 0]}]]
  }
  close $file
  if {!$pins} { error "macro clocks: no macro clock pin found" }
  set bounded [expr {$skew_limit eq "" ? "" : " $skewed for a register skew over $skew_limit ps;"}]
  puts "macro clocks: $pins macro clock pins moved up $moves levels in all (at most $levels each); $refused moves refused\
    for a slew over $slew_limit ps;$bounded [llength $upsized] tree drivers upsized for a move; $removed tree buffers\
    left without a load removed"
}

# Metal-only ECO on the released layout, first half: a change list puts spare cells into service by rewiring
# them, and only the nets whose pins change are routed, on the layers that the list names, while every other net is
# held where it is. No cell is added, removed, moved or resized, fill and taps included. The second half
# (flow/eco_drill_finish.tcl) takes the touched nets' wiring from here into the released DEF.
# Inputs from the environment: DRILL_START (the released final database), DRILL_CHANGES (the change list),
# DRILL_SPEF (the released layout's SPEF, for the timing before) and DRILL_OUT.
#
# Change list, one statement a line, '#' to the end of a line a comment:
#   layers LOW-HIGH          routing layers of the new wires (default M2-M3); ways into pins may leave them
#   use SPARE                takes a free spare into service: it must be a spare cell (flow/spares.tcl) whose
#                            inputs are still on its cluster's tie nets and whose output drives nothing
#   net NAME                 a new net
#   connect CELL PIN NET     moves the pin onto the net; an output pin only of a spare in service, a pin of a
#                            spare only once the spare is in service
# The list is refused as a whole, before anything changes, on a cell that is not in the layout (it would need a new
# one), a spare that is taken or not in service, a cell that is not a spare driving a new net, or any other line.

source [file join [file dirname [info script]] setup.tcl]
set started [clock milliseconds]
set out $env(DRILL_OUT)
file mkdir $out
read_db $env(DRILL_START)
read_views 0 {slow fast}
set_wire_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc find_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\[ \] \\]} $name]] }
  return $inst
}

proc refuse {number line reason} {
  error "change list refused, line $number ($line): $reason"
}

# A spare is free when each input is on a tie net of its cluster (the clock pin aside) and its output drives
# nothing.
proc spare_free {inst} {
  regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {[string match *_tie* [$inst getName]]} continue
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { return 0 }
    } elseif {$pin ne "CLK" && [$net getName] ni [list ${cluster}_hi ${cluster}_lo]} {
      return 0
    }
  }
  return 1
}

# --- read and judge the whole list first
set layers M2-M3
set in_service {}
set new_nets {}
set connections {}
set file [open $env(DRILL_CHANGES)]
set number 0
foreach raw [split [read $file] "\n"] {
  incr number
  set line [string trim [regsub {#.*$} $raw {}]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    layers {
      if {[llength $words] != 2 || ![regexp {^M[1-9]-M[1-9]$} [lindex $words 1]]} { refuse $number $line "layers wants LOW-HIGH" }
      set layers [lindex $words 1]
    }
    use {
      if {[llength $words] != 2} { refuse $number $line "use wants one cell" }
      set inst [find_cell [lindex $words 1]]
      if {$inst eq "NULL"} { refuse $number $line "[lindex $words 1] is not in the layout; a new cell is not allowed" }
      if {![is_spare $inst]} { refuse $number $line "[$inst getName] is not a spare cell" }
      if {![spare_free $inst]} { refuse $number $line "[$inst getName] is taken already" }
      if {[$inst getName] in $in_service} { refuse $number $line "[$inst getName] is named twice" }
      lappend in_service [$inst getName]
    }
    net {
      if {[llength $words] != 2} { refuse $number $line "net wants one name" }
      if {[$block findNet [lindex $words 1]] ne "NULL" || [lindex $words 1] in $new_nets} {
        refuse $number $line "net [lindex $words 1] exists"
      }
      lappend new_nets [lindex $words 1]
    }
    connect {
      if {[llength $words] != 4} { refuse $number $line "connect wants a cell, a pin and a net" }
      lassign $words - cell_name pin net_name
      set inst [find_cell $cell_name]
      if {$inst eq "NULL"} { refuse $number $line "$cell_name is not in the layout; a new cell is not allowed" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { refuse $number $line "[$inst getName] has no pin $pin" }
      if {[is_spare $inst] && [$inst getName] ni $in_service} { refuse $number $line "spare [$inst getName] is not in service (use it first)" }
      if {[$iterm isOutputSignal] && ![is_spare $inst]} { refuse $number $line "[$inst getName] is not a spare cell, so its output stays" }
      if {[$block findNet $net_name] eq "NULL" && $net_name ni $new_nets} { refuse $number $line "no net $net_name" }
      lappend connections [list $inst $pin $net_name]
    }
    default { refuse $number $line "unknown statement [lindex $words 0] (the drill adds, removes, moves and resizes no cell)" }
  }
}
close $file
if {![llength $in_service]} { error "change list refused: it puts no spare into service" }
foreach name $in_service {
  set driven 0
  foreach entry $connections { if {[[lindex $entry 0] getName] eq $name} { set driven 1 } }
  if {!$driven} { error "change list refused: spare $name is put into service but not wired" }
}
puts "eco drill: [llength $in_service] spares into service, [llength $new_nets] new nets, [llength $connections] pins moved"

# --- timing before, on the released layout's own parasitics
proc slack_summary {} {
  set values {}
  foreach corner {slow fast} {
    lappend values [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
  }
  return $values
}
foreach corner {slow fast} { read_spef -corner $corner $env(DRILL_SPEF) }
set before [slack_summary]

# Every cell's master, place, orientation and status, fill and taps included, to prove afterwards that none changed.
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend state [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $state]
}
set cells_before [cell_state]

# --- the edit: spares in service and the nets they leave or join lose their dont_touch
foreach name $in_service { [find_cell $name] setDoNotTouch 0 }
set touched [dict create]
set losing [dict create]
foreach name $new_nets { dict set touched $name [odb::dbNet_create $block $name] }
foreach entry $connections {
  lassign $entry inst pin net_name
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    dict set losing [$old getName] $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  $iterm connect $net
  dict set touched $net_name $net
}
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { puts "eco drill: net $name is left with [llength [$net getITerms]] pins" }
}

# Every other net is held: its wires and vias become fixed special wiring, which the router neither moves nor
# crosses. The touched nets keep their wires; the router adds what joins the new pins and trims what still
# reaches a pin that left.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
puts "eco drill: $held nets held as fixed wiring, [dict size $touched] nets touched"

set_routing_layers -signal $layers
global_route -allow_congestion -congestion_report_file $out/congestion.rpt
set_net_routing -layers $layers [get_nets $new_nets]
detailed_route -output_drc $out/drc.rpt -verbose 1

# --- checks: cells unchanged, router clean
set cells_after [cell_state]
if {$cells_after ne $cells_before} {
  set changed 0
  foreach a $cells_before b $cells_after { if {$a ne $b} { if {[incr changed] <= 10} { puts "changed: $a -> $b" } } }
  error "eco drill: $changed cells differ from the released layout"
}
detailed_route -check_only -output_drc $out/drc_final.rpt
set file [open $out/drc_final.rpt]
set drc_text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type:} $drc_text]
if {$violations || [string trim $drc_text] ne ""} { error "router violations are left ($violations parsed), see $out/drc_final.rpt" }
set opens [check_wiring]
if {$opens} { error "eco drill: check_wiring finds $opens faults" }

set stage_seconds [expr {([clock milliseconds] - $started) / 1000.0}]
write_def $out/routed.def
set file [open $out/touched.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
set file [open $out/in_service.txt w]
puts $file [join $in_service \n]
close $file
set file [open $out/before.txt w]
puts $file $before
close $file
puts [format "eco drill: first half done in %.1f s" $stage_seconds]

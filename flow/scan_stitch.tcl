# Scan chains by location: a snake over bands of the core, cut into balanced chains
# SDFH has only QN, so the data inverts at every flop of a chain.

source [file join [file dirname [info script]] setup.tcl]
set reports [stage_reports scan_stitch]
load_stage place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band [expr {round($scan_band_height * $dbu)}]

set keyed {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set row [expr {([$box yMin] - [$core yMin]) / $band}]
  if {$row % 2} { set x [expr {-$x}] }
  lappend keyed [list $row $x [$inst getName] $inst]
}
set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
set ordered [lmap entry $keyed { lindex $entry 3 }]

set count [llength $ordered]
set base [expr {$count / $scan_chains}]
set extra [expr {$count % $scan_chains}]
puts "scan: $count flops in $scan_chains chains of $base or [expr {$base + 1}]"

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set chain_file [open $reports/scan_chains.txt w]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $members {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The port was tied low in the netlist; its tie cell goes once nothing else reads it.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  if {$tied ne "NULL"} {
    $bterm disconnect
    set loads 0
    foreach iterm [$tied getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {!$loads && ![llength [$tied getBTerms]]} {
      foreach iterm [$tied getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
      }
      odb::dbNet_destroy $tied
    }
  }
  $bterm connect $previous
  puts $chain_file "chain $chain length $length: [join [lmap flop $members { $flop getName }] { }]"
}
close $chain_file

global_connect
check_supplies
check_constraints $reports/check_setup.rpt
save_stage scan_stitch

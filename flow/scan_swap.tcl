# Scan flops: every flop but the reset synchronizer's becomes its SDFH twin, with SE on scan_en

source [file join [file dirname [info script]] setup.tcl]
set reports [stage_reports scan_swap]
load_stage pdn

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set regrouped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set name [$master getName]
  if {[string match ICG* $name] || [string match SDFH* $name]} continue
  if {![regexp {^([A-Z0-9a-z]+)_ASAP7_75t_(L|SL)$} $name -> kind flavor]} {
    lappend kept "[$inst getName] ($name)"
    continue
  }
  set index [lsearch -exact $scan_flop_from $kind]
  if {$index < 0} {
    lappend kept "[$inst getName] ($name)"
    continue
  }
  # The twin has more pins, so the flop is made anew under its own name on the same nets.
  set twin [[ord::get_db] findMaster "[lindex $scan_flop_to $index]_ASAP7_75t_$flavor"]
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  if {$scan_swap_keep_groups && $group ne "NULL"} {
    $group addInst $scan_flop
    incr regrouped
  }
  foreach {pin net} $nets {
    if {$net eq "NULL" && $pin eq "QN"} {
      set net [odb::dbNet_create $block "${inst_name}_qn"]
    }
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # SI waits on the flop's own output until the chains are stitched by placement.
  [$scan_flop findITerm SI] connect [[$scan_flop findITerm QN] getNet]
  incr swapped
}

puts "scan flops: $swapped swapped, [llength $kept] kept, $regrouped put back into their floorplan group"
foreach line $kept { puts "  kept $line" }
if {[llength $kept] != $reset_sync_flops} {
  error "expected exactly $reset_sync_flops flops outside the chains (the reset synchronizer), found [llength $kept]"
}

global_connect
check_supplies
check_constraints $reports/check_setup.rpt
save_stage scan_swap

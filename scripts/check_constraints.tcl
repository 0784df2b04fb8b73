# Constraints of one mode on a placed database: every query matches and check_setup is clean

source [file join [file dirname [info script]] .. flow setup.tcl]
set mode $env(CHECK_MODE)
set constraints $env(CHECK_SDC)
set report $env(CHECK_REPORT)
set_thread_count 2

read_db $env(CHECK_DB)
read_views

# the stages' query wrapper and check_setup criterion
if {[catch {
  file delete $report
  read_constraints
  check_constraints $report
  if {![file exists $report]} { error "no check_setup report at $report" }
} message]} {
  set lines [split $message "\n"]
  puts "constraints $mode: FAIL: [string trimright [lindex $lines 0] :]"
  foreach name [lrange $lines 1 8] { puts "constraints $mode: fault: $name" }
  exit 1
}

set clocks [lmap clock [all_clocks] { format "%s at %g ps" [get_name $clock] [get_property $clock period] }]
puts "constraints $mode: PASS: every query matches and check_setup is clean ([join $clocks {, }],\
  [llength [all_inputs]] inputs, [llength [all_outputs]] outputs)"
exit 0

# Hold at the macro inputs with one delay cell a pin, sized for the need and placed at the pin: sourced by the
# clock-tree stage ahead of the general hold repair, which would otherwise build chains of small buffers there.
#
# For each macro input that misses the hold margin at the fast corner, a delay cell goes in front of the pin alone,
# from the smallest of hold_cells up: the first size that meets the margin stays; where even the largest does not,
# the largest stays and the general repair adds what is left.

proc macro_hold_slack {pin} {
  set paths [find_timing_paths -path_delay min -corner fast -to $pin -group_path_count 1]
  if {![llength $paths]} { return "" }
  return [get_property [lindex $paths 0] slack]
}

proc repair_macro_hold {margin cells report} {
  set file [open $report w]
  set inserted 0
  set short 0
  array set sizes {}
  foreach macro [get_cells -filter "ref_name =~ fake*" *] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[string match *clk [get_property $pin lib_pin_name]]} continue
      set before [macro_hold_slack $pin]
      if {$before eq "" || $before >= $margin} continue
      # the tool places a cell that drives one pin beside that pin
      set cell [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin -buffer_name hold_macro \
        -net_name hold_macro_net]
      set slack [macro_hold_slack $pin]
      set size 0
      while {$slack < $margin && $size < [llength $cells] - 1} {
        incr size
        replace_cell $cell [lindex $cells $size]
        set slack [macro_hold_slack $pin]
      }
      if {$slack < $margin} { incr short }
      incr inserted
      set master [lindex $cells $size]
      if {![info exists sizes($master)]} { set sizes($master) 0 }
      incr sizes($master)
      puts $file [format "%s: %.1f -> %.1f ps with %s" $name $before $slack $master]
    }
  }
  close $file
  set counts [join [lmap master [lsort [array names sizes]] { string cat "$master $sizes($master)" }] ", "]
  puts "macro hold: $inserted delay cells at macro inputs ($counts); $short still under the margin of $margin ps"
}

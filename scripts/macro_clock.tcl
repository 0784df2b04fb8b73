# Clock figures of the final layout at one corner for the integration notes: the registers' and the macro clock
# pins' insertion delay, the macros' lead over the registers, the load on the clock port, and the setup slack
# at the enables of the macro clock gates, whose clock comes from the macro tree while their enables are
# launched from registers on the register tree. A report, not a check: it fails only when it cannot measure.
set platform $env(FLOW_HOME)/platforms/asap7
set corner $env(CHECK_CORNER)
set macro_masters $env(FLOW_MACROS)
set_thread_count 2

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
set process [dict get {slow SS fast FF typical TT} $corner]
foreach tag {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${tag}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${tag}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${tag}_${process}_nldm_211120.lib.gz
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${process}_nldm_*.lib]
}
foreach master $macro_masters { read_liberty $platform/lib/NLDM/$master.lib }
read_def $env(CHECK_DEF)
read_spef $env(CHECK_SPEF)
set clock_tree_built 1
read_sdc $env(CHECK_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max > /dev/null

# a clock pin's rising edge, midway between its early and late arrival, as in the skew check
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} { error "no clock arrival at [get_full_name $pin]" }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}
proc summary {values} {
  set sorted [lsort -real $values]
  list [llength $values] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {[string match ICG* $master] || $master in $macro_masters} continue
  lappend registers [latency $pin]
}
# the clock gate ahead of a clock pin, through the buffers between them
proc clock_gate_of {pin} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} { return "" }
    set instance [[lindex $drivers 0] instance]
    set master [get_property $instance ref_name]
    if {[string match ICG* $master]} { return [get_full_name $instance] }
    set inputs [get_pins -of_objects $instance -filter "direction == input"]
    if {![string match BUF* $master] || [llength $inputs] != 1} { return "" }
    set pin [lindex $inputs 0]
  }
  return ""
}

# every clock pin of the macros (a register file has two), and the clock gate that drives each
set macros {}
set macro_gates {}
foreach master $macro_masters {
  foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {![sta::is_clock $pin]} continue
      lappend macros [latency $pin]
      set gate [clock_gate_of $pin]
      if {$gate eq ""} { error "no clock gate found ahead of [get_full_name $pin]" }
      dict set macro_gates $gate 1
    }
  }
}
if {![llength $registers] || ![llength $macros]} { error "no register or macro clock pin found" }
lassign [summary $registers] count minimum mean maximum
puts [format "macro clock %s registers: %d, insertion min %.1f mean %.1f max %.1f ps" $corner $count $minimum $mean $maximum]
set register_mean $mean
lassign [summary $macros] count minimum mean maximum
puts [format "macro clock %s macro pins: %d, insertion min %.1f mean %.1f max %.1f ps" $corner $count $minimum $mean $maximum]
puts [format "macro clock %s lead: macro pins' mean %.1f ps before the registers' mean" $corner [expr {$register_mean - $mean}]]

# the clock port's load: every pin on its net and the wire, from the parasitics
set port_net [get_nets [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]]
set loads [get_pins -of_objects $port_net -filter "direction == input"]
# the body runs in a scope of its own, so the net's name goes in as text
sta::with_output_to_variable net_report "report_net -digits 2 [get_full_name $port_net]"
if {![regexp {Pin capacitance: ([0-9.]+)-([0-9.]+)} $net_report -> pin_low pin_high] ||
    ![regexp {Wire capacitance: ([0-9.]+)} $net_report -> wire] ||
    ![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $net_report -> total_low total_high]} {
  error "unread net report of the clock port:\n$net_report"
}
puts [format "macro clock %s port: %d loads (%s), pins %s to %s fF, wire %s fF, total %s to %s fF" $corner \
  [llength $loads] [join [lmap load $loads { format "%s %s" [get_full_name $load] [get_property [$load instance] ref_name] }] ", "] \
  $pin_low $pin_high $wire $total_low $total_high]

# setup at the macro clock gates' enables
if {![dict size $macro_gates]} { error "no clock gate found ahead of a macro clock pin" }
set worst ""
foreach gate [dict keys $macro_gates] {
  set paths [find_timing_paths -to [get_pins $gate/ENA] -path_delay max -group_path_count 1]
  if {![llength $paths]} { error "no setup path to $gate/ENA" }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack [get_full_name [get_property $path startpoint]] $gate]
  }
}
puts [format "macro clock %s gate enables: %d gates, worst setup slack %.1f ps from %s to %s/ENA" $corner \
  [dict size $macro_gates] {*}$worst]

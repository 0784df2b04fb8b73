# Interface timing of the routed layout at SS, port by port, for the comparison with the Liberty model

set platform $env(FLOW_HOME)/platforms/asap7
set macro_masters $env(FLOW_MACROS)
set_thread_count 4

# views at SS
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $macro_masters { read_lef $platform/lef/$master.lef }
foreach tag {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
foreach master $macro_masters { read_liberty $platform/lib/NLDM/$master.lib }

read_def $env(PORTS_DEF)
read_spef $env(PORTS_SPEF)

# func constraints without set_driving_cell, as the models are written
set source [open $env(PORTS_SDC)]
set sdc $env(PORTS_WORK)/ports_func.sdc
file mkdir $env(PORTS_WORK)
set target [open $sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} { puts $target $line }
}
close $source
close $target
read_sdc $sdc
set_propagated_clock [all_clocks]

# Every port delay is set to 0 against the clock at its port, as the Liberty arcs are. The constraints are
# read before the clock is propagated, so their own delays carry no reference pin and can be replaced.
set clock [get_clocks clk]
set period [get_property $clock period]
set interface {^(in|up|lane[0-3]|ack[0-3])_}
set inputs [lmap port [all_inputs] { expr {[regexp $interface [get_full_name $port]] ? $port : [continue]} }]
set outputs [lmap port [all_outputs] { expr {[regexp $interface [get_full_name $port]] ? $port : [continue]} }]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs

# The uncertainty is taken out, so that each slack gives the bare figure that the Liberty holds:
#   input setup requirement   = period - setup slack  (data path - capture latency + register setup)
#   input hold requirement    = - hold slack          (capture latency + register hold - data path)
#   output clock-to-output max = period - setup slack (launch latency + clock-to-Q + data path, late)
#   output clock-to-output min = hold slack           (the same, early)
# Derates stay: the model's checks carry them, and a top applies its own to the model's delay arcs.
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock

# Worst path from or to a port, passing over port-to-port paths (rst_n to the ack ready outputs), and whether
# it runs through a macro, whose typical view makes the figure an estimate
proc worst_end {port side direction} {
  set key [expr {$direction eq "in" ? "-from" : "-to"}]
  set far [expr {$direction eq "in" ? "endpoint" : "startpoint"}]
  set worst ""
  foreach path_end [find_timing_paths $key $port -path_delay $side -group_path_count 20 -endpoint_path_count 20] {
    if {[[get_property $path_end $far] instance] eq [sta::top_instance]} continue
    if {$worst eq "" || [$path_end slack] < [$worst slack]} { set worst $path_end }
  }
  return $worst
}

proc through_macro {path_end} {
  foreach pin [[$path_end path] pins] {
    if {[get_property [$pin instance] is_macro]} { return 1 }
  }
  return 0
}

set report [open $env(PORTS_OUT) w]
puts $report "# pin direction figure value macro load"
foreach {direction ports} [list in $inputs out $outputs] {
  foreach port $ports {
    set name [get_full_name $port]
    foreach side {max min} {
      set path_end [worst_end $port $side $direction]
      if {$path_end eq ""} continue
      set slack [sta::time_sta_ui [$path_end slack]]
      switch $direction,$side {
        in,max { set figure setup; set value [expr {$period - $slack}] }
        in,min { set figure hold; set value [expr {-$slack}] }
        out,max { set figure clock_to_output_max; set value [expr {$period - $slack}] }
        out,min { set figure clock_to_output_min; set value $slack }
      }
      set load [expr {$direction eq "in" ? "-" : [format %.3f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]}]
      puts $report [format "%s %s %s %.2f %d %s" $name $direction $figure $value [through_macro $path_end] $load]
    }
  }
}
close $report

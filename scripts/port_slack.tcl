# Worst slack of each interface's port paths on the final layout, at one corner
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
report_worst_slack -max

set groups {
  west_in  {in_valid in_data[*] up_ready}
  west_out {in_ready up_valid up_data[*]}
  east_in  {lane*_ready}
  east_out {lane*_valid lane*_data[*]}
  south_in {ack*_valid ack*_data[*]}
  south_out {ack*_ready}
  scan_in  {scan_en scan_in[*]}
  scan_out {scan_out[*]}
}
foreach {name patterns} $groups {
  set ports [get_ports $patterns]
  foreach delay {max min} {
    if {[string match *_in $name]} {
      set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -from [all_clocks] -to $ports -path_delay $delay -group_path_count 1]
    }
    if {![llength $paths]} { puts "port slack $corner $name $delay: no path"; continue }
    set path [lindex $paths 0]
    puts [format "port slack %s %s %s: %.1f ps from %s to %s" $corner $name $delay \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

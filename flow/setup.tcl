# Shared set-up of the layout stages: libraries, loading and saving, and the checks every stage runs

source [file join [file dirname [info script]] settings.tcl]
# A speed grade's or a derivative's overlay sets only the settings in which it differs (flow/settings_VARIANT.tcl).
set variant [expr {[info exists env(FLOW_VARIANT)] ? $env(FLOW_VARIANT) : ""}]
if {$variant ne ""} { source [file join [file dirname [info script]] settings_$variant.tcl] }

set design armavir_rte
# the configuration's name, which the hand-off views carry: armavir_rte, or armavir_rte_VARIANT
set config_name [expr {$variant eq "" ? $design : "${design}_$variant"}]
set platform $env(FLOW_HOME)/platforms/asap7
set build $env(FLOW_BUILD)
set constraints $env(FLOW_SDC)
# the macro masters of the configuration: the derivative adds the 128x64 register file of its count banks
set macro_masters [expr {[info exists env(FLOW_MACROS)] ? $env(FLOW_MACROS) : {fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64}}]

set_thread_count 6

# Liberty at SS alone, or at SS and FF as corners slow and fast; the macros have one typical view for both.
proc read_views {{with_lef 0} {corners {slow}}} {
  global platform macro_masters
  if {$with_lef} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach master $macro_masters { read_lef $platform/lef/$master.lef }
  }
  set by_corner [expr {[llength $corners] > 1}]
  if {$by_corner} { define_corners {*}$corners }
  foreach corner $corners {
    set process [dict get {slow SS fast FF} $corner]
    set option [expr {$by_corner ? [list -corner $corner] : {}}]
    foreach tag {LVT SLVT} {
      read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_${process}_nldm_220122.lib.gz
      read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${tag}_${process}_nldm_211120.lib.gz
      read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_AO_${tag}_${process}_nldm_211120.lib.gz
      read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_OA_${tag}_${process}_nldm_211120.lib.gz
      read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${process}_nldm_220123.lib
    }
    foreach master $macro_masters { read_liberty {*}$option $platform/lib/NLDM/$master.lib }
  }
  set_dont_use $::dont_use_cells
  unset_dont_use $::hold_cells
}

proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  # The platform's clock wire value is three times that of M5, where the tree runs.
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
}

# Spare cells (flow/spares.tcl) are named by their cluster; they stay out of the scan chains and the repairs.
proc is_spare {inst} { return [string match spare_c* [$inst getName]] }

# Every query of the constraints must match something, so a renamed port or cell stops the flow here.
proc checked_query {command args} {
  set options {}
  set patterns {}
  set valued {-filter -of_objects -hsc}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {$word in $valued} {
      lappend options $word [lindex $args [incr i]]
    } elseif {[string index $word 0] eq "-"} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-of_objects" in $options || ![llength $patterns]} {
    return [uplevel 1 [list ::flow_query::$command {*}$args]]
  }
  foreach pattern $patterns {
    if {![llength [uplevel 1 [list ::flow_query::$command {*}$options -quiet $pattern]]]} {
      error "constraint matches nothing: $command $pattern"
    }
  }
  return [uplevel 1 [list ::flow_query::$command {*}$args]]
}

proc read_constraints {} {
  global constraints
  namespace eval ::flow_query {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $queries {
    rename ::$command ::flow_query::$command
    proc ::$command {args} "checked_query $command {*}\$args"
  }
  set failed [catch {read_sdc $constraints} message]
  foreach command $queries {
    rename ::$command {}
    rename ::flow_query::$command ::$command
  }
  if {$failed} { error $message }
}

# Whether a net comes from one of the bounded ports, straight or through buffers.
proc from_bounded_port {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[regsub {\[[0-9]+\]$} [$bterm getName] {}] in $::bounded_ports} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# No endpoint may be left untimed, no clock pin unclocked and no port without a delay, but those that the
# constraints bound by set_max_delay, and the pins that only they reach. Input bits that drive nothing (the ignored fields of the ack words) show as
# unconstrained once the port delays have a reference pin, and are passed over.
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks \
    -no_input_delay -no_output_delay > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set block [ord::get_db_block]
  set faults {}
  set idle 0
  foreach line $lines {
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string match "Warning:*" $name]} {
      if {![regexp {unconstrained endpoints|missing set_input_delay|missing set_output_delay} $name]} {
        lappend faults $name
      }
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      if {[regsub {\[[0-9]+\]$} $name {}] in $::bounded_ports} continue
      set net [$bterm getNet]
      if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || ![llength [$net getITerms]])} {
        incr idle
        continue
      }
    }
    if {[regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\[ \\[ \] \\]} $inst_name]] }
      if {$inst ne "NULL" && [set iterm [$inst findITerm $pin_name]] ne "NULL" && [from_bounded_port [$iterm getNet]]} continue
    }
    lappend faults $name
  }
  if {$idle} { puts "check_setup: $idle input bits drive nothing" }
  if {[llength $faults]} {
    error "check_setup is not clean, see $report:\n[join [lrange $faults 0 20] \n]"
  }
}

# Every supply pin of every instance must be on its net.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {[incr open] <= 20} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} { error "$open supply pins are unconnected" }
}

# Macros stay inside the core, on the grid, apart from each other and in the allowed orientations.
proc check_macros {} {
  global macro_orientations
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
    if {[$inst getOrient] ni $macro_orientations} { lappend faults "$name is in [$inst getOrient]" }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {$x0 % $grid || $y0 % $grid} { lappend faults "$name is off the manufacturing grid" }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { lappend faults "$name overlaps $other" }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  if {![llength $boxes]} { lappend faults "no macro found" }
  if {[llength $faults]} { error "illegal macros:\n[join $faults \n]" }
}

# Stages from the clock tree on time the ports from the mean arrival at the registers, so the helper in the
# constraints must know that the tree is there before they are read.
proc load_stage {stage {corners {slow}}} {
  load_layout $stage $corners
  constrain_stage $stage
}

proc load_layout {stage corners} {
  global build
  read_db $build/$stage/$stage.odb
  read_views 0 $corners
  set_wire_values
}

proc constrain_stage {stage} {
  if {$stage in $::clocked_stages} { set ::clock_tree_built 1 }
  read_constraints
  if {$stage in $::clocked_stages} { set_propagated_clock [all_clocks] }
  if {$::area_per_power ne ""} { set_opt_config -area_per_power $::area_per_power }
  if {$::area_per_period ne ""} { set_opt_config -area_per_period $::area_per_period }
}

proc save_stage {stage} {
  global build
  file mkdir $build/$stage
  write_db $build/$stage/$stage.odb
  write_def $build/$stage/$stage.def
}

proc stage_reports {stage} {
  global build
  file mkdir $build/$stage
  return $build/$stage
}

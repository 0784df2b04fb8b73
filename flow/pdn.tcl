# Power grid: M1/M2 rails, M5/M6 straps, sparse M7 joining M6 to M8, M8/M9 power only, pins on M9

source [file join [file dirname [info script]] setup.tcl]
set reports [stage_reports pdn]
load_stage floorplan

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7, and between M8 and M9, break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# macros: M5 straps across their M4 supply pins, M7 straps over them down to M6 and up to M8
proc macro_grid {name masters m5_pitch m7_pitch} {
  define_pdn_grid -name $name -macro -cells $masters -orient $::macro_orientations \
    -halo [lrepeat 4 $::macro_halo] -voltage_domains CORE
  add_pdn_stripe -grid $name -layer M5 -width $::macro_strap_width -pitch $m5_pitch -offset 1.0
  add_pdn_stripe -grid $name -layer M7 -width $::m7_width -pitch $m7_pitch -offset 1.0
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch $::m6_m7_cut_pitch
  add_pdn_connect -grid $name -layers {M7 M8}
}
macro_grid regfiles [lsearch -all -inline $macro_masters fakeregfile_*] $macro_strap_pitch $macro_m7_pitch
macro_grid context_table fakeram7_64x256 $macro_strap_pitch $context_table_m7_pitch
macro_grid parent_table fakeram7_64x28 $parent_table_strap_pitch $macro_m7_pitch

# The parent table is one M6 pitch tall, so the core grid would cross it with a single strap a net.
# It gets M6 straps of its own to spread its current over more M5 to M6 vias.
add_pdn_stripe -grid parent_table -layer M6 -width $m6_width -spacing 0.096 -pitch $parent_table_m6_pitch -offset 0.5

pdngen -failed_via_report $reports/failed_vias.rpt

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/$net.rpt
}
check_supplies
check_macros

save_stage pdn

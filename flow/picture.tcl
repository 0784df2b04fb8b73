# Picture of a layout's DEF: PICTURE_DEF, PICTURE_PNG, PICTURE_WIDTH in pixels (QT_QPA_PLATFORM=offscreen)

set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $env(FLOW_MACROS) {
  read_lef $platform/lef/$master.lef
}
read_def $env(PICTURE_DEF)

# Signal wires and the supply grid, the M9 straps (the block's supply pins) too, would hide the cells at this
# scale, so only the macros and cells are drawn; make routing-picture draws the wires by layer.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {{Instances/Physical/Fill cell} false}
lappend options -display_option {{Shape Types/Pins} false}
lappend options -display_option {Nets/Signal false}
lappend options -display_option {Nets/Clock false}
save_image {*}$options -width $env(PICTURE_WIDTH) $env(PICTURE_PNG)

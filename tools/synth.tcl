# Synthesis of armavir_rte for gatesyn, at the slow corner.
# Inputs come from the environment (tools.mk sets them): SYNTH_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_OUT,
# SYNTH_MACROS (the macro masters that the configuration holds), and SYNTH_PARAMS (name=value words) if the top
# takes parameters.

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set platform $env(FLOW_HOME)/platforms/asap7
file mkdir $out

set_thread_count 6

# libraries: LVT first (flops, buffers), SLVT where paths need it, macros last
set cells {}
foreach vt {L SL} {
  set tag [expr {$vt eq "L" ? "LVT" : "SLVT"}]
  lappend cells \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
set macros $env(SYNTH_MACROS)
read_liberty {*}$cells
read_liberty {*}[lmap m $macros { string cat $platform/lib/NLDM/$m.lib }]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef {*}[lmap m $macros { string cat $platform/lef/$m.lef }]

# DFFHQx4 has no scan twin, and the swap after the floorplan needs DFFHQN everywhere.
# The platform's own bars (thin drive and x1p cells) keep pins reachable; SDF and ICG are placed by hand only.
set_dont_use {*DFFHQx4* *DFFLQ* *x1p*_ASAP7* *xp*_ASAP7* SDF*}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers stay as written, with their own polarity, so equivalence and the register checks can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set parameters {}
if {[info exists env(SYNTH_PARAMS)]} {
  foreach word $env(SYNTH_PARAMS) { lappend parameters -parameter $word }
}
read_rtl -top $top {*}$parameters {*}$env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages

report_results
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
write_netlist $out/synth.v

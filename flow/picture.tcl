# Picture of a stage's DEF, for the run record (openroad -gui is not needed: offscreen)
set platform $env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$master.lef
}
read_def $env(PICTURE_DEF)
save_image -resolution 0.1 $env(PICTURE_PNG)

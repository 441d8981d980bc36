# picture of a layout from its DEF, drawn without a display
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

save_image -width $::env(WIDTH) $::env(IMAGE)

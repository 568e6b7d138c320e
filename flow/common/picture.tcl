set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)
save_image -resolution 0.1 $::env(PICTURE)

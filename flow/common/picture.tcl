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
# Pixels of 0.1 um unless the caller asks for a coarser picture.
set resolution 0.1
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution $::env(PICTURE)

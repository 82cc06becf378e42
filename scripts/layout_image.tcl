# layout picture from a DEF, for openroad -gui with QT_QPA_PLATFORM=offscreen
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(IMAGE_DEF)
gui::set_display_controls "Nets/Power" visible [expr {[info exists ::env(IMAGE_POWER)] && $::env(IMAGE_POWER)}]
gui::set_display_controls "Nets/Ground" visible [expr {[info exists ::env(IMAGE_POWER)] && $::env(IMAGE_POWER)}]
save_image -width 2000 $::env(IMAGE_PNG)
exit

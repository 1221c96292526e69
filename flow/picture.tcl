# Layout picture from a stage's DEF
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46} {
  read_lef $platform/$macro.lef
}
read_def $::env(LAYOUT_DEF)
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
if {[info exists ::env(PICTURE_LAYERS)]} {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible [expr {$layer in $::env(PICTURE_LAYERS)}]
  }
}
save_image -resolution $resolution $::env(LAYOUT_PICTURE)

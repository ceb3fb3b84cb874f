set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

# cells, macros and pins, without the grid; PICTURE_HIGHLIGHT names cells (a pattern) to highlight
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  if {[info exists ::env(PICTURE_NETS)]} {
    gui::set_display_controls "Nets/*" visible false
    foreach kind $::env(PICTURE_NETS) {
      gui::set_display_controls "Nets/$kind" visible true
    }
  }
  if {[info exists ::env(PICTURE_HIGHLIGHT)]} {
    gui::set_display_controls "Nets/*" visible false
    select -type Inst -name $::env(PICTURE_HIGHLIGHT) -highlight 0
  }
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.25 $::env(PICTURE)
}
gui::show $view false

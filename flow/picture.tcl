set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

# cells, macros and pins, without the grid; PICTURE_HIGHLIGHT names cells (patterns) to highlight,
# PICTURE_HIGHLIGHT_NETS nets to show alone, and PICTURE_AREA a box in um to zoom to
set view {
  gui::fit
  set area {}
  set resolution 0.25
  if {[info exists ::env(PICTURE_AREA)]} {
    set area [list -area $::env(PICTURE_AREA)]
    set resolution 0.02
  }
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
    foreach pattern $::env(PICTURE_HIGHLIGHT) {
      select -type Inst -name $pattern -highlight 0
    }
  }
  if {[info exists ::env(PICTURE_HIGHLIGHT_NETS)]} {
    foreach pattern $::env(PICTURE_HIGHLIGHT_NETS) {
      select -type Net -name $pattern -highlight 1
    }
  }
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image {*}$area -resolution $resolution $::env(PICTURE)
}
gui::show $view false

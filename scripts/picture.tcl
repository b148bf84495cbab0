foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros, and the routing layers that are asked for, without the supply nets
set layers [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : ""}]
gui::show {
  gui::set_display_controls "Layers/*" visible false
  foreach layer $layers {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/*" visible [expr {[llength $layers] > 0}]
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  save_image -width 2000 $::env(PICTURE_PNG)
} false

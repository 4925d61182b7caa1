# Picture of the placed layout: macros, cells and pins, without the supply grid
# Writes LAYOUT_IMAGE from LAYOUT_DB at 0.5 um a pixel.
read_db $::env(LAYOUT_DB)

set view {
  gui::fit
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.5 $::env(LAYOUT_IMAGE)
}
gui::show $view false

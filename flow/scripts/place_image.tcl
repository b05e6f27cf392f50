# picture without the supply grid
read_db $::env(IMAGE_ODB)

# microns per pixel
set block [ord::get_db_block]
set ::resolution [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron] / $::env(IMAGE_WIDTH)}]

# the display controls exist only once the viewer runs
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  save_image -resolution $::resolution $::env(IMAGE_PNG)
  gui::hide
} false

# ============================================================================
# layout_image.tcl: small PNG of a placed database
# ============================================================================

read_db $::env(IMAGE_DATABASE)

# The view is drawn by a headless GUI session, which runs the commands
# below once its window exists.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/*" visible false
  save_image -width 480 $::env(IMAGE_FILE)
} false

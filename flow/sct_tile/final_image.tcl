# ============================================================================
# final_image.tcl: small PNG of the routed tile
# ============================================================================

read_db build/sct_tile/6_final.odb

# The view is drawn by a headless GUI session, which runs the commands
# below once its window exists. Fill cells are hidden so that the routing
# shows.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 480 $::env(IMAGE_FILE)
} false

# ============================================================================
# final_image.tcl: picture of the routed top
# ============================================================================

read_db $::env(HOYA_SCT_INPUT)

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Fill cells, heat maps and the M8 and M9 grid are hidden, so that the
# signal routing shows.
gui::set_display_controls "*" visible true
gui::set_display_controls "Heat Maps/*" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V8" visible false
gui::set_display_controls "Misc/Instances/*" visible false

# An explicit area is needed offscreen, where the layout window has no size
save_image -area $area -resolution 0.5 $::env(HOYA_SCT_IMAGE)

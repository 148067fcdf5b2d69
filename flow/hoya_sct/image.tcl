# ============================================================================
# image.tcl: picture of the placed top
# ============================================================================

read_db $::env(HOYA_SCT_INPUT)

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false

# An explicit area is needed offscreen, where the layout window has no size
save_image -area $area -resolution 0.5 $::env(HOYA_SCT_IMAGE)

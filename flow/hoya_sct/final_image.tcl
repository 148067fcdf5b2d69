# ============================================================================
# final_image.tcl: picture of the routed top
# ============================================================================

read_db $::env(HOYA_SCT_INPUT)

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Only the signal layers M2 to M7 and the macro outlines are drawn, with
# the supply nets, fill and tap cells hidden, so that the signal routing
# shows. With every control on, the cells' own shapes washed the
# picture out.
gui::set_display_controls "*" visible false
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# An explicit area is needed offscreen, where the layout window has no size
save_image -area $area -resolution 0.5 $::env(HOYA_SCT_IMAGE)

# ============================================================================
# move_tile_pin.tcl: deliberate test fault, an input pin moved east
# ============================================================================
# Damages the clone-stage database of the tile so that the floorplan check
# must fail on the pin sides.

read_db build/sct_tile/3_5_clone.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set pin   [lindex [[$block findBTerm feat_valid] getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] [$box yMin] [$die xMax] [expr {[$box yMin] + $height}]

write_db build/sct_tile/3_5_clone.odb

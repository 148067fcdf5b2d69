# ============================================================================
# routing_layers.tcl: top routing layers and global-route reserves
# ============================================================================

# With M7 as the highest routing layer the global router gives M7 no
# capacity over the tiles, whose obstructions end at M6. M8 is named as the
# highest layer with all of its capacity taken, so that M7 counts there and
# M8 carries nothing.
#
# Clock nets that drive no clock pin (the trunk, the tile tree above its
# leaves and the register trees' inner levels) stay on M6 and M7. With M4
# to M7 allowed, run rel-1 sent one half of the tile tree through a channel
# on M5 and M4 and the other over the tiles on M7, 51 ps apart.
set_routing_layers -signal M2-M8 -clock M6-M7

# M7 is the only layer over the tiles and carries the drain wires south in
# straight runs without pin access, so it keeps no reserve. With a quarter
# held back, M7 over row 0 was full and the drain of column 0 went west
# through the lane mouth instead (runs top-g1 and top-j1).
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6    0.0
set_global_routing_layer_adjustment M7    0.0
set_global_routing_layer_adjustment M8    1.0

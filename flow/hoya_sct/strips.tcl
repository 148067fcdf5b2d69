# ============================================================================
# strips.tcl: router strips outside the tiles' west edges
# ============================================================================
# The tile's input pins lie on M4 at its west edge, 0.2 um deep, under the
# tile's obstruction on M1 to M6, which reaches the edge. A net reaches such
# a pin on M4 from outside the tile, and its via to M3 or M5 must stand
# outside the tile too: a via on the pin or at the edge puts its pads into
# the obstruction, where the tile's own metal lies. A strip 0.3 um wide
# outside each tile's west edge on M3, M5 and M6, the layers of the vias
# above and below the pins, keeps every via off the edge, so that a pin is
# reached on M4 from outside the strip.
#
# The strips stand for the routers alone. The global route stage lays them
# before its first route, so that the capacity of the gcells along the
# edges counts without the tracks under them; the detailed route and the
# marker stage lay them again for their routes. Each stage removes them
# before it writes its database.

set ::edge_strip_width 0.3
set ::edge_strip_layers {M3 M5 M6}

# Boxes {x0 y0 x1 y1} of the strips, in database units
proc edge_strip_boxes {} {
  set block [ord::get_db_block]
  set width [expr {round($::edge_strip_width * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sct_tile"} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      error "strips: [$inst getName] is placed [$inst getOrient], and the strips assume R0"
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]]
  }
  if {![llength $boxes]} {
    error "strips: the block holds no sct_tile"
  }
  return $boxes
}

# Lays the strips and returns their obstructions
proc create_edge_strips {} {
  set block [ord::get_db_block]
  set strips {}
  foreach box [edge_strip_boxes] {
    foreach name $::edge_strip_layers {
      set layer [[ord::get_db_tech] findLayer $name]
      lappend strips [odb::dbObstruction_create $block $layer {*}$box]
    }
  }
  return $strips
}

proc destroy_edge_strips {strips} {
  foreach strip $strips {
    odb::dbObstruction_destroy $strip
  }
}

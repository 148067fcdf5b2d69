# ============================================================================
# pins.tcl: top pin sides and pin placement
# ============================================================================
# Streams and reset enter on the west edge, the drain leaves on the south
# edge under the tile array, and the scan ports are on the north edge. The
# clock pin is fixed at the southwest corner, where the chip's clock spine
# ends. Sourced once the floorplan exists, and again once the chains are
# stitched, before the port buffers.

place_pin -pin_name clk -layer M5 -location {2.028 0} -force_to_die_boundary

set west_pins  {}
set south_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} {
    continue
  }
  switch -glob -- $name {
    vox_*   -
    wgt_*   -
    rst_n   { lappend west_pins $name }
    drain_* { lappend south_pins $name }
    scan_*  { lappend north_pins $name }
    default { error "pins: no edge is assigned to pin $name" }
  }
}

# Drain span, under the two middle tile columns, where the drain FIFO and
# its output register sit
set column_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sct_tile"} {
    dict set column_x [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set column_x [lsort -integer -stride 2 -index 0 $column_x]
if {[llength $column_x] != 8} {
  error "pins: expected four tile columns, found [expr {[llength $column_x] / 2}]"
}
set drain_x0 [lindex $column_x 2]
set drain_x1 [lindex $column_x 5]

set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $south_pins \
  -region bottom:[ord::dbu_to_microns $drain_x0]-[ord::dbu_to_microns $drain_x1]
set_io_pin_constraint -pin_names $north_pins -region top:*
place_pins -hor_layers M4 -ver_layers M5

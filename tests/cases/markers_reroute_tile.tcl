# ============================================================================
# markers_reroute_tile.tcl: the marker stage's way of routing again, on the
# routed tile
# ============================================================================
# Takes the wires off the nets around two made-up markers at the tile's
# centre and 20 um east of it, as the top's marker stage does around a
# marker (nets_around in flow/hoya_sct/route.tcl), and routes them again
# with every other wire kept, on the tile's layers M2 to M6. Prints the
# count of nets taken up, the router's markers and the time. The database
# is not kept. Run on CPUs 8 to 11:
#   taskset -c 8-11 openroad -threads 4 -no_init -no_splash -exit tests/cases/markers_reroute_tile.tcl

read_db build/sct_tile/5_2_route.odb
set block [ord::get_db_block]
source flow/hoya_sct/strips.tcl
source flow/hoya_sct/route.tcl
# The tile holds no tile: every marker is of class other
proc marker_class {marker} {
  return other
}
set die [$block getDieArea]
set cx [expr {([$die xMin] + [$die xMax]) / 2}]
set cy [expr {([$die yMin] + [$die yMax]) / 2}]
set markers [list \
  [dict create type Short nets {} layer M3 box [list $cx $cy [expr {$cx + 100}] [expr {$cy + 100}]]] \
  [dict create type Short nets {} layer M3 box [list [expr {$cx + 20000}] $cy [expr {$cx + 20100}] [expr {$cy + 100}]]]]
set nets [nets_around $markers]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "markers_reroute_tile: [llength $nets] nets routed again"
set report /tmp/markers_reroute_tile_drc.rpt
file delete $report
set_routing_layers -signal M2-M6
set start [clock seconds]
detailed_route -output_drc $report -droute_end_iter 30 -verbose 1
puts "markers_reroute_tile: [llength [read_markers $report]] markers left after [expr {[clock seconds] - $start}] s"

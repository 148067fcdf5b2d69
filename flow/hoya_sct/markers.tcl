# ============================================================================
# markers.tcl: route again around the detailed route's markers
# ============================================================================
# A top wire that reaches into a tile lies over the tile's own metal,
# which the abstract hides under its obstruction, and the sign-off's LVS
# reads each such wire that touches tile metal as a short between a top
# net and a tile net. The detailed route's markers name every such place:
# a marker whose box reaches into a tile. This stage reads the markers,
# takes the wires off every net that the router may lay near each of them
# (the nets that it names, and the nets whose guides cross the marker's
# box grown by one gcell on each side) and routes those nets again with
# every other wire kept and the strips laid (strips.tcl), so that the
# router can move the nets around the place as a group. Routing the
# marker's own nets alone on the same guides had left them where they
# were. Up to two passes run while a marker in a tile or between two nets
# is left; each takes up the nets around every marker but those against a
# strip alone.

set platform $::env(FLOW_HOME)/platforms/asap7
set reports  $::env(HOYA_SCT_BUILD)/reports

read_db $::env(HOYA_SCT_INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source [file dirname [info script]]/routing_layers.tcl
source [file dirname [info script]]/route.tcl
source [file dirname [info script]]/strips.tcl

set passes_max 2

# ============================================================================
# Passes
# ============================================================================

file delete {*}[glob -nocomplain $reports/5_3_markers_drc_*.rpt]
set report_in $reports/5_2_route_drc.rpt
set markers [read_markers $report_in]
set counts [report_markers markers "detailed route" $markers]

for {set pass 1} {$pass <= $passes_max} {incr pass} {
  if {[dict get $counts tile] + [dict get $counts nets] == 0} {
    break
  }
  set nets [nets_around $markers]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "markers: pass $pass: [llength $nets] nets routed again"
  set strips [create_edge_strips]
  set report_out $reports/5_3_markers_drc_$pass.rpt
  set left [route_detailed $report_out]
  destroy_edge_strips $strips
  set markers [read_markers $report_out]
  if {[llength $markers] != $left} {
    error "markers: the router counted $left markers and its report holds [llength $markers]"
  }
  set counts [report_markers markers "pass $pass" $markers]
}

# Markers left do not stop the flow, so that the routed top reaches
# sign-off, whose routing and LVS checks fail on them.
if {[dict get $counts tile] + [dict get $counts nets]} {
  puts "markers: WARNING [dict get $counts tile] markers in a tile and [dict get $counts nets]\
        between nets left"
}

write_db $::env(HOYA_SCT_OUTPUT)

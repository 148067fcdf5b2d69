# ============================================================================
# markers.tcl: reroute the nets of the router's markers
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set reports  $::env(HOYA_SCT_BUILD)/reports

read_db $::env(HOYA_SCT_INPUT)
set block [ord::get_db_block]

source [file dirname [info script]]/routing_layers.tcl
source [file dirname [info script]]/route.tcl

# ============================================================================
# Nets named in the detailed route's report
# ============================================================================
# The report escapes the brackets of a bus bit, and some nets keep the
# backslashes in their database name (tile_drain_data\[557\]), so each
# name is looked up as written first.

set marker_report $reports/5_2_route_drc.rpt
set names {}
if {[file exists $marker_report]} {
  set report [open $marker_report]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
    lappend names $name
  }
  close $report
}
set names [lsort -unique $names]

set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    error "markers: no net $name in the routed database"
  }
  lappend nets $net
}

# ============================================================================
# Route
# ============================================================================
# The nets lose their wires and keep their guides. Every other net keeps
# its wires, so the router's first round finds no work outside the
# markers' regions.

foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "markers: [$net getName] routed again, [llength [$net getGuides]] guides"
}
puts "markers: [llength $nets] nets routed again"

if {[llength $nets]} {
  set markers [route_detailed $reports/5_3_markers_drc.rpt]
  puts "markers: $markers router markers"
  if {$markers} {
    puts "markers: WARNING $markers router markers left, see $reports/5_3_markers_drc.rpt"
  }
}

write_db $::env(HOYA_SCT_OUTPUT)

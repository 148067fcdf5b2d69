# ============================================================================
# detail_route.tcl: top detailed route on M2 to M7
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set reports  $::env(HOYA_SCT_BUILD)/reports

read_db $::env(HOYA_SCT_INPUT)

# ============================================================================
# Route
# ============================================================================

# The guides use M2 to M7 only, as M8 had no capacity at global route.
# The thread count comes from the session. The rounds stop at 30: in run
# top-r2 the first two took 56 minutes and left 1,657 markers, the fourth
# left 127 and the twelfth 29, and some 15 rounds more, at one to three
# minutes each, left 22 to 25.
set drc_report $reports/5_2_route_drc.rpt
file delete $drc_report
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $drc_report \
  -droute_end_iter 30 \
  -verbose 1

# The router writes a report only when markers are left.
set markers 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set markers [llength [regexp -all -inline -line {^violation type} [read $report]]]
  close $report
}
puts "detail_route: $markers router markers"

# The ASAP7 technology LEF has no antenna rules and the library no diode,
# so this check finds nothing and no repair can run, as in the tile. It
# stays so that a violation would stop the flow.
set antenna_nets [check_antennas -report_file $reports/5_2_antenna.rpt]
puts "detail_route: $antenna_nets antenna nets"

if {$antenna_nets} {
  write_db [file rootname $::env(HOYA_SCT_OUTPUT)]-failed.odb
  error "detail_route: $antenna_nets antenna nets"
}

# Markers left by the router do not stop the flow, so that the routed top
# reaches sign-off, whose routing check fails on each of them.
if {$markers} {
  puts "detail_route: WARNING $markers router markers left, see $drc_report"
}

write_db $::env(HOYA_SCT_OUTPUT)

# ============================================================================
# congestion.tcl: global route of the placed top for judgment
# ============================================================================

source [file dirname [info script]]/load.tcl

set reports $::env(HOYA_SCT_BUILD)/reports

# The route is read for its overflow only, so the router stops early
# instead of spending an hour on rip-up at a congested spot.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $reports/place_congestion.rpt

estimate_parasitics -global_routing
report_wns > $reports/route_estimate.rpt
report_tns >> $reports/route_estimate.rpt

# ============================================================================
# congestion.tcl: global route of the placed top for judgment
# ============================================================================

source [file dirname [info script]]/load.tcl

set reports $::env(HOYA_SCT_BUILD)/reports

# The route is read for its overflow only, so the router stops early
# instead of spending an hour on rip-up at a congested spot.
# With M7 as the highest routing layer the global router gives M7 no
# capacity over the tiles, whose obstructions end at M6. M8 is named as the
# highest layer with all of its capacity taken, so that M7 counts there and
# M8 carries nothing.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0
global_route -verbose -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $reports/place_congestion.rpt

estimate_parasitics -global_routing
report_wns > $reports/route_estimate.rpt
report_tns >> $reports/route_estimate.rpt

# Worst paths, and the failing endpoints by unit
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $reports/route_estimate_paths.rpt
set failing {}
foreach pin [concat [all_registers -data_pins] [get_pins -of_objects [get_cells -filter "ref_name == sct_tile" *] -filter "direction == input"] [all_outputs]] {
  set slack [get_property $pin slack_max]
  if {$slack < 0} {
    regexp {^([^./]+)} [get_full_name $pin] -> unit
    dict incr failing $unit
  }
}
set summary [open $reports/route_estimate.rpt a]
dict for {unit count} $failing {
  puts $summary [format "%-24s %8d failing endpoints" $unit $count]
}
close $summary

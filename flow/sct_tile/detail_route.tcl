# ============================================================================
# detail_route.tcl: detailed route on M2 to M6
# ============================================================================

source flow/sct_tile/corners.tcl

open_clocked_stage build/sct_tile/5_1_grt.odb

# ============================================================================
# Route
# ============================================================================

set_routing_layers -signal M2-M6 -clock M4-M6

set drc_report build/sct_tile/reports/5_2_route_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -droute_end_iter 64 \
  -verbose 1

# The router writes a report only when markers are left.
set markers 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set markers [llength [regexp -all -inline -line {^violation type} [read $report]]]
  close $report
}
puts "detail_route: $markers router markers"

set antenna_nets [check_antennas -report_file build/sct_tile/reports/5_2_antenna.rpt]
if {$markers || $antenna_nets} {
  error "detail_route: $markers router markers, $antenna_nets antenna nets"
}

write_db build/sct_tile/5_2_route.odb

# ============================================================================
# Timing on extracted parasitics
# ============================================================================

# Extraction drops the router's patches, so it follows the write. The
# parasitics go through a SPEF that is read for each corner: annotated
# straight from the extractor, both corners read about 40 ps of clock
# insertion short.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef build/sct_tile/5_2_route.spef
read_spef -corner SS build/sct_tile/5_2_route.spef
read_spef -corner FF build/sct_tile/5_2_route.spef
report_stage_timing "detailed route"

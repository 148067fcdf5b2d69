# ============================================================================
# global_route.tcl: global route, repair on routed estimates, antennas
# ============================================================================

source flow/sct_tile/corners.tcl

open_clocked_stage build/sct_tile/4_1_cts.odb

# ============================================================================
# Route
# ============================================================================

# Signals on M2 to M6. The clock stays on M4 and above, where its estimate
# was made; M1 carries only the rails.
set_routing_layers -signal M2-M6 -clock M4-M6

# With the platform's flat 0.25 the global router kept M5 and M6 almost
# empty, and the detailed router's first pass left 8,400 markers, most of
# them on M2. Reserving more of M2 and M3 moves the longer nets up, which
# left 6,500 after that pass and none at the end.
set_global_routing_layer_adjustment M2    0.60
set_global_routing_layer_adjustment M3    0.45
set_global_routing_layer_adjustment M4    0.20
set_global_routing_layer_adjustment M5-M6 0.15

global_route -congestion_report_file build/sct_tile/reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing "global route, before repair"

# ============================================================================
# Repair on routed estimates
# ============================================================================

# Repaired cells are legalized, and only the nets that moved are routed
# again.
proc legalize_repair {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report
  estimate_parasitics -global_routing
}

# Slew and capacitance keep a fifth in hand. With no margin, the scan
# enable leaf that the register clones share read 375 ps of slew at FF once
# extracted, against Liberty's 320, while the routed estimate passed it.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
legalize_repair build/sct_tile/reports/5_1_congestion_repair.rpt

# Legalizing costs about 6 ps of hold, so hold is repaired again on the
# legal placement. Extraction after routing takes 4 to 7 ps more. A margin
# of 20 ps in one pass asked for a buffer on almost every scan input and
# stopped at the buffer limit (RSZ-0060).
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
legalize_repair build/sct_tile/reports/5_1_congestion_hold.rpt

check_placement -verbose
global_connect

# ============================================================================
# Antennas
# ============================================================================

# The ASAP7 technology LEF carries no antenna rules and the library has no
# diode cell, so this check finds nothing and no repair can run. It stays
# in the stage so that a violation would stop the flow.
set antenna_nets [check_antennas -report_file build/sct_tile/reports/5_1_antenna.rpt]
if {$antenna_nets} {
  error "global_route: $antenna_nets nets break the antenna rules"
}

report_stage_timing "global route"

write_db build/sct_tile/5_1_grt.odb

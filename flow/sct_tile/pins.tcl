# ============================================================================
# pins.tcl: tile pins, inputs west and outputs south
# ============================================================================

source flow/common/session.tcl
source flow/common/pins.tcl

read_db build/sct_tile/2_2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set side [expr {double([[$block getDieArea] dx]) / $dbu}]
set middle [expr {$side / 2}]
set corner 1.0
set clearance 1.0

# ============================================================================
# West edge
# ============================================================================

# The clock enters at the middle of the west edge, so the tile tree is
# balanced from its centre line.
place_edge_pin clk west M4 $middle

# Hit port above the clock, beside the input registers it feeds
set hit_pins [concat \
  [port_bits feat_valid] [port_bits feat_slot*] [port_bits feat_bank] \
  [port_bits feat_start] [port_bits feat_data*]]
spread_pins $hit_pins west M4 [expr {$middle + $clearance}] [expr {$side - $corner}]

# Weights, drain select, reset and scan inputs below it
set low_pins [concat \
  [port_bits scan_in*] [port_bits scan_en] [port_bits rst_n] \
  [port_bits drain_slot*] [port_bits wgt_valid] [port_bits wgt_bank] \
  [port_bits wgt_data*]]
spread_pins $low_pins west M4 $corner [expr {$middle - $clearance}]

# ============================================================================
# South edge
# ============================================================================

# Chains end near the west edge, so their outputs take the west end.
set south_pins [concat [port_bits scan_out*] [port_bits drain_data*]]
spread_pins $south_pins south M5 $corner [expr {$side - $corner}]

# ============================================================================
# Check
# ============================================================================

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    error "port [$bterm getName] has no pin"
  }
}

write_db build/sct_tile/2_3_pins.odb

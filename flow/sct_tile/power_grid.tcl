# ============================================================================
# power_grid.tcl: tile grid on M1 to M6, M6 straps as pins
# ============================================================================

source flow/common/session.tcl

read_db build/sct_tile/2_3_pins.odb

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# ============================================================================
# Grid
# ============================================================================

# The M6 straps are the tile's supply pins. The top reaches them through
# stacked vias from its own straps, so they run the full width of the core.
define_pdn_grid -name tile -pins M6

add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

write_db build/sct_tile/2_4_power.odb

# ============================================================================
# scan_shift_sim.tcl: Verilog netlist of a database for simulation
# ============================================================================

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_VERILOG)

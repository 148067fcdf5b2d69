# ============================================================================
# final.tcl: fill, final database, DEF, netlist and parasitics
# ============================================================================

source flow/sct_tile/corners.tcl

open_clocked_stage build/sct_tile/5_3_balance.odb

# ============================================================================
# Fill
# ============================================================================

# Every row is filled, so that the wells and rails run unbroken. The
# placer wants fillers of both flavors in the database.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
check_placement -verbose
global_connect

# ============================================================================
# Views
# ============================================================================

write_db build/sct_tile/6_final.odb
write_def build/sct_tile/6_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] build/sct_tile/6_final.v

# ============================================================================
# Parasitics and timing
# ============================================================================

# Extraction drops the router's patches, so it follows the writes. The
# parasitics are read back for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef build/sct_tile/6_final.spef
read_spef -corner SS build/sct_tile/6_final.spef
read_spef -corner FF build/sct_tile/6_final.spef

report_stage_timing "final"

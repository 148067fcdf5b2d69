# ============================================================================
# repair_design.tcl: port buffers, slew, capacitance and fanout
# ============================================================================

source flow/common/session.tcl

open_stage build/sct_tile/3_2_chains.odb constraints/sct_tile.func.sdc
estimate_parasitics -placement

# scan_en is held by case analysis in both modes, and the resizer leaves a
# constant net alone. The hold is lifted here so that the enable gets its
# port buffer and a buffer tree to every SE pin.
unset_case_analysis [get_ports scan_en]

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports -inputs -outputs

# ============================================================================
# Electrical repair
# ============================================================================

repair_design
report_design_area

write_db build/sct_tile/3_3_repair.odb

# ============================================================================
# global_place.tcl: timing-driven global placement
# ============================================================================

source flow/common/session.tcl

open_stage build/sct_tile/2_4_power.odb constraints/sct_tile.func.sdc

# Target density ten points above the utilization
set utilization [expr {[instance_area] / [core_area]}]
set density     [expr {$utilization + 0.10}]
puts [format "global_place: utilization %.3f, target density %.3f" $utilization $density]

global_placement -timing_driven -density $density

write_db build/sct_tile/3_1_global.odb

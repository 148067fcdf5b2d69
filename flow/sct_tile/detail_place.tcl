# ============================================================================
# detail_place.tcl: legal placement
# ============================================================================

source flow/common/session.tcl

open_stage build/sct_tile/3_3_repair.odb constraints/sct_tile.func.sdc

detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers from placement and repair join the supply nets here.
global_connect

write_db build/sct_tile/3_4_place.odb

# ============================================================================
# load.tcl: libraries, database and constraints of the top
# ============================================================================
# Sourced by every stage, with HOYA_SCT_INPUT naming the database to read.

set platform  $::env(FLOW_HOME)/platforms/asap7
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]

# ============================================================================
# Libraries at SS
# ============================================================================

source $platform/liberty_suppressions.tcl
foreach flavor {LVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_SS_nldm_*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $views_dir/sct_tile_SS.lib

# ============================================================================
# Design and constraints
# ============================================================================

read_db $::env(HOYA_SCT_INPUT)
read_sdc constraints/hoya_sct.func.sdc

# scan_en is released in the flow, so that its tree is buffered and the
# shift paths are repaired along with the functional ones.
unset_case_analysis [get_ports scan_en]

source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ============================================================================
# sct_tile_views.tcl: tile abstract LEF and one timing model
# ============================================================================
# Writes the Liberty of one corner per session. With two corners loaded,
# OpenSTA gives every model the slow clock-to-output.

set odb      $::env(TILE_ODB)
set spef     $::env(TILE_SPEF)
set sdc      $::env(TILE_SDC)
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $view_dir

# ============================================================================
# Database and libraries
# ============================================================================

source $platform/liberty_suppressions.tcl
read_db $odb

# Threshold flavors present in the database
set flavors {}
foreach lib [[ord::get_db] getLibs] {
  if {[regexp {asap7sc7p5t_28_(SL|L|R)_} [$lib getName] -> flavor]} {
    lappend flavors $flavor
  }
}
if {![llength $flavors]} {
  error "sct_tile_views: no ASAP7 standard-cell library in $odb"
}

foreach flavor [lsort -unique $flavors] {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}VT_${corner}_nldm_*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}

# ============================================================================
# Constraints and parasitics
# ============================================================================

# With ::timing_views set the SDC leaves out the clock's driving cell,
# which write_timing_model would add to every arc. The budgets stay on the
# ideal edge, because the model replaces them and OpenSTA can fail after an
# input delay with a reference pin is removed.
set ::timing_views 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# scan_en is freed so that the model keeps its arcs into the scan
# multiplexers and clock gates.
unset_case_analysis [get_ports scan_en]

# A placed tile has no extracted parasitics yet, so its model rests on the
# placement estimate. Only the routed tile's views go to sign-off.
if {$spef eq ""} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef
}
puts "sct_tile_views: $odb corner $corner"

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name sct_tile_${corner} -cell_name sct_tile \
  $view_dir/sct_tile_${corner}.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/sct_tile.lef
}

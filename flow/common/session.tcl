# ============================================================================
# session.tcl: database, libraries and constraints for a stage
# ============================================================================

set ::platform_dir $::env(FLOW_HOME)/platforms/asap7

# Cells that the platform keeps out of mapping, and DFFHQx4, which has no
# scan twin
set ::dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# ============================================================================
# Libraries
# ============================================================================

# Liberty of every threshold voltage whose LEF is in the database. The LEF
# library names carry the flavor (asap7sc7p5t_28_SL_1x_220121a is SLVT).
proc read_corner_libraries {corner} {
  source $::platform_dir/liberty_suppressions.tcl
  set flavors {}
  foreach library [[ord::get_db] getLibs] {
    if {[regexp {^asap7sc7p5t_28_([A-Z]+)_1x} [$library getName] -> tag]} {
      lappend flavors ${tag}VT
    }
  }
  if {![llength $flavors]} {
    error "no ASAP7 standard-cell library in the database"
  }
  foreach flavor [lsort -unique $flavors] {
    set files [glob -nocomplain $::platform_dir/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner}_nldm_2*.lib*]
    if {[llength $files] != 5} {
      error "expected five $flavor $corner Liberty files, found [llength $files]"
    }
    foreach file [lsort $files] {
      read_liberty $file
    }
  }
}

# ============================================================================
# Areas
# ============================================================================

proc instance_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc core_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}

# ============================================================================
# Stage entry
# ============================================================================

proc open_stage {database sdc} {
  read_db $database
  read_corner_libraries SS

  # Clock nets are estimated on M5, on which the tree is routed, in place
  # of the platform's averaged 51 ohm/um.
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5

  read_sdc $sdc
  set_dont_use $::dont_use_cells
}

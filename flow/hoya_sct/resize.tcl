# ============================================================================
# resize.tcl: electrical repair after global placement
# ============================================================================

source [file dirname [info script]]/load.tcl

# ============================================================================
# Placement regions
# ============================================================================
# The regions have guided global placement and are dropped now. The
# detailed placer treats every region as a fence, which would keep the
# repair buffers out of the lanes where they belong.

foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ============================================================================
# Electrical repair
# ============================================================================
# repair_design puts repeaters on their wires, and the long ones run over
# the tiles, where there are no rows. Each such buffer moves straight north
# or south into the nearer channel, which stretches the wires it drives, so
# a second round repairs those after a legalization.

proc move_off_tiles {tiles} {
  set halo  [expr {round(0.54 * $::dbu)}]
  set moved 0
  foreach inst [$::block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    foreach box $tiles {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y + $height > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
        set below [expr {[$box yMin] - $halo - $height}]
        set above [expr {[$box yMax] + $halo}]
        $inst setLocation $x [expr {$y - $below < $above - $y ? $below : $above}]
        incr moved
        break
      }
    }
  }
  return $moved
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sct_tile"} {
    lappend tiles [$inst getBBox]
  }
}

foreach round {1 2} {
  estimate_parasitics -placement
  set cells_before [sta::network_leaf_instance_count]
  repair_design
  set added [expr {[sta::network_leaf_instance_count] - $cells_before}]
  puts "resize: round $round added $added cells, moved [move_off_tiles $tiles] off the tiles"
  if {$round == 1} {
    detailed_placement
  }
}

# ============================================================================
# Setup repair
# ============================================================================
# Hold waits for the clock tree. The top's wide selects (the drain FIFO's
# read pointer, the finder's pointer select) want sizing and cloning here.

detailed_placement
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_case_analysis [get_ports scan_en]
puts "resize: setup repair moved [move_off_tiles $tiles] off the tiles"

write_db $::env(HOYA_SCT_OUTPUT)

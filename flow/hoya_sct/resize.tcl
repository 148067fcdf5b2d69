# ============================================================================
# resize.tcl: electrical repair after global placement
# ============================================================================

source [file dirname [info script]]/load.tcl

estimate_parasitics -placement

set cells_before [sta::network_leaf_instance_count]
repair_design
puts "resize: [sta::network_leaf_instance_count] cells, [expr {[sta::network_leaf_instance_count] - $cells_before}] added"

# ============================================================================
# Buffers over tiles
# ============================================================================
# repair_design puts repeaters on their wires, and the long ones run over
# the tiles, where there are no rows. Each such buffer moves straight north
# or south into the nearer channel, so legalization stays local.

set halo  [expr {round(0.54 * $dbu)}]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sct_tile"} {
    lappend tiles [$inst getBBox]
  }
}

set moved 0
foreach inst [$block getInsts] {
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
puts "resize: $moved cells moved off the tiles"

write_db $::env(HOYA_SCT_OUTPUT)

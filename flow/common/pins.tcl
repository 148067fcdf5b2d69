# ============================================================================
# pins.tcl: port lists and evenly spread pin rows
# ============================================================================

set ::pin_length 0.2
set ::pin_width  0.024

# Bits of every port matching pattern, in bus order (feat_data[0] first)
proc port_bits {pattern} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} {
      continue
    }
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
      set base $name
      set index 0
    }
    lappend bits [list $name $base $index]
  }
  set names {}
  foreach bit [lsort -dictionary -index 1 [lsort -integer -index 2 $bits]] {
    lappend names [lindex $bit 0]
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return $names
}

# Nearest routing track of layer to position (um), across the edge
proc on_track {layer edge position} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$edge eq "west"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set index [expr {round(($position * $dbu - $origin) / double($step))}]
  set index [expr {max(0, min($count - 1, $index))}]
  return [expr {double($origin + $index * $step) / $dbu}]
}

proc place_edge_pin {name edge layer position} {
  set along [on_track $layer $edge $position]
  set inward [expr {$::pin_length / 2}]
  if {$edge eq "west"} {
    place_pin -pin_name $name -layer $layer -location [list $inward $along] \
      -pin_size [list $::pin_length $::pin_width]
  } elseif {$edge eq "south"} {
    place_pin -pin_name $name -layer $layer -location [list $along $inward] \
      -pin_size [list $::pin_width $::pin_length]
  } else {
    error "place_edge_pin: no rule for the $edge edge"
  }
}

# Pins spread at an even pitch from low to high (um) along an edge, each
# centred in its share of the stretch
proc spread_pins {names edge layer low high} {
  set step [expr {double($high - $low) / [llength $names]}]
  set position [expr {$low + $step / 2}]
  foreach name $names {
    place_edge_pin $name $edge $layer $position
    set position [expr {$position + $step}]
  }
}

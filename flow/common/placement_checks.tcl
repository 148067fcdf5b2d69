# ============================================================================
# placement_checks.tcl: cell mix, tap distance and chain trace
# ============================================================================

proc is_physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# ============================================================================
# Cell mix
# ============================================================================

proc report_cell_mix {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set flops 0
  set gates 0
  set area 0.0
  set flavors {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical_only $master]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$master getName]
    if {[string match SDFH* $name] || [string match DFF* $name]} {
      incr flops
    }
    if {[string match ICG* $name]} {
      incr gates
    }
    regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavor
    dict incr flavors $flavor
  }
  set core [$block getCoreArea]

  puts "Cell mix"
  puts [format "  %-26s %10d" "cells" $cells]
  puts [format "  %-26s %10d" "flip-flops" $flops]
  puts [format "  %-26s %10d" "clock gates" $gates]
  puts [format "  %-26s %10.1f" "cell area (um2)" $area]
  puts [format "  %-26s %10.2f x %.2f" "core (um)" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  puts [format "  %-26s %10.1f" "utilization (%)" [expr {100.0 * $area / [core_area]}]]
  dict for {flavor count} $flavors {
    puts [format "  %-26s %10d %6.1f %%" "flavor $flavor" $count [expr {100.0 * $count / $cells}]]
  }
}

# ============================================================================
# Supply
# ============================================================================

proc count_unpowered_cells {} {
  set unpowered 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unpowered
        break
      }
    }
  }
  puts "Supply: $unpowered cells with an unconnected supply pin"
  return $unpowered
}

# ============================================================================
# Tap distance
# ============================================================================

# Horizontal distance from each cell's centre to the nearest tap in its own
# row, the tightest reading of the latch-up rule
proc report_tap_distance {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set kind [expr {[string match TAPCELL* [[$inst getMaster] getName]] ? "tap" : "cell"}]
    if {$kind eq "cell" && [is_physical_only [$inst getMaster]]} {
      continue
    }
    dict lappend rows [$box yMin] [list $x $kind [$inst getName]]
  }

  set worst 0
  set worst_cell ""
  set far 0
  dict for {y entries} $rows {
    set taps {}
    foreach entry $entries {
      if {[lindex $entry 1] eq "tap"} {
        lappend taps [lindex $entry 0]
      }
    }
    foreach entry $entries {
      if {[lindex $entry 1] ne "cell"} {
        continue
      }
      set nearest inf
      foreach tap $taps {
        set nearest [expr {min($nearest, abs($tap - [lindex $entry 0]))}]
      }
      set distance [expr {$nearest / double($dbu)}]
      if {$distance > $worst} {
        set worst $distance
        set worst_cell [lindex $entry 2]
      }
      if {$distance > $limit} {
        incr far
      }
    }
  }
  puts [format "Tap distance: worst %.2f um (%s), %d cells over %g um" $worst $worst_cell $far $limit]
  return $far
}

# ============================================================================
# Chain trace
# ============================================================================

# Follows each chain from its scan input through buffers and inverters to
# the SI pins, and counts flip-flops until the scan output is reached.
proc next_scan_stage {net out_port} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "$out_port\\\[*" [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_scan_stage [$output getNet] $out_port]
        }
      }
    }
  }
  return $found
}

proc trace_scan_chains {in_port out_port limit} {
  set block [ord::get_db_block]
  set faults 0
  set index 0
  puts "Scan chains"
  while {[set bterm [$block findBTerm "$in_port\[$index\]"]] ne "NULL"} {
    set net [$bterm getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= 4 * $limit} {
      set next [next_scan_stage $net $out_port]
      if {[llength $next] != 1} {
        set end "branches to [llength $next] scan loads"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      incr length
      set net [[$object findITerm QN] getNet]
    }
    set expected "$out_port\[$index\]"
    set status [expr {$end eq $expected && $length <= $limit ? "ok" : "FAULT"}]
    if {$status ne "ok"} {
      incr faults
    }
    puts [format "  %-14s %5d flip-flops  ends at %-16s %s" "$in_port\[$index\]" $length $end $status]
    incr index
  }
  return $faults
}

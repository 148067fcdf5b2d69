# ============================================================================
# scan.tcl: scan flip-flop swap and chain stitching
# ============================================================================

# ============================================================================
# Flip-flop swap
# ============================================================================

# DFFHQNx<n> becomes SDFHx<n> of the same flavor. The instance is rebuilt
# under its own name, because dbInst swapMaster refuses masters with more
# pins. Any other sequential cell except a clock gate stops the swap.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  if {$enable eq "NULL"} {
    error "scan enable port $enable_port drives no net"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![$master isSequential] || [string match ICG* $master_name]} {
      continue
    }
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
      error "[$inst getName] is a $master_name, which has no scan replacement"
    }
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    if {$scan_master eq "NULL"} {
      error "no SDFHx${drive}_$suffix for [$inst getName]"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    incr swapped
  }
  return $swapped
}

# ============================================================================
# Chain stitching
# ============================================================================

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops are split by placed height into count horizontal strips of equal
# flop count. Each chain runs east along the lower half of its strip and back
# west along the upper half, so it starts and ends near the west edge.
proc order_scan_chains {count} {
  set placed {}
  foreach inst [scan_flops] {
    lassign [center_of $inst] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 2 [lsort -integer -index 1 $placed]]
  set total [llength $placed]

  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $placed $first $last]
    set middle [expr {[llength $strip] / 2}]
    set outward [lsort -integer -increasing -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
    set inward [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]
    set order {}
    foreach entry [concat $outward $inward] {
      lappend order [lindex $entry 0]
    }
    lappend chains $order
  }
  return $chains
}

proc net_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties every scan output low, and synthesis drives each one from a
# shared tie cell through a buffer. Both go before the chain end takes the
# port.
proc free_scan_output {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return $bterm
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
    error "$name is not driven by one cell alone"
  }
  remove_tie_driver [[lindex $iterms 0] getInst] $name
  $bterm disconnect
  odb::dbNet_destroy $net
  return $bterm
}

proc remove_tie_driver {inst port} {
  set master [[$inst getMaster] getName]
  if {[string match TIELO* $master]} {
    odb::dbInst_destroy $inst
  } elseif {[string match BUF* $master]} {
    set source [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    set remaining [$source getITerms]
    if {[llength $remaining] == 1} {
      remove_tie_driver [[lindex $remaining 0] getInst] $port
      odb::dbNet_destroy $source
    }
  } else {
    error "$port is driven by [$inst getName] ($master), not tied low"
  }
}

# Chain k of count, in strip order from the south, runs from the k-th
# lowest scan input to the scan output of the same index.
proc stitch_scan_chains {in_port out_port count limit} {
  set block [ord::get_db_block]
  set chains [order_scan_chains $count]

  set inputs {}
  for {set index 0} {$index < $count} {incr index} {
    set bterm [$block findBTerm "$in_port\[$index\]"]
    set box [$bterm getBBox]
    lappend inputs [list $index [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set inputs [lsort -integer -index 1 $inputs]

  set lengths {}
  foreach order $chains entry $inputs {
    set index [lindex $entry 0]
    if {[llength $order] > $limit} {
      error "chain $index holds [llength $order] flip-flops, over $limit"
    }
    set previous [net_of_port "$in_port\[$index\]"]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [output_net $flop QN]
    }
    set bterm [free_scan_output "$out_port\[$index\]"]
    $bterm connect $previous
    lappend lengths $index [llength $order]
  }
  return $lengths
}

# ============================================================================
# check_floorplan.tcl: floorplan, pin and scan targets of a level
# ============================================================================
# openroad -no_init -exit scripts/check_floorplan.tcl with the environment:
#   CHECK_LEVEL    sct_tile or hoya_sct
#   CHECK_STAGE    floorplan (outline, starting utilization, layer setting)
#                  or placed (pins, macros, keep-outs, chains)
#   CHECK_DB       the database of that stage
#   CHECK_CONFIG   the level's flow settings (the tile) or the script that
#                  sets its detailed route's layers (the top)
# Prints one line per target and "CHECK FLOORPLAN PASS" or "... FAIL" last.

set level     $::env(CHECK_LEVEL)
set failures  0

proc report {ok what detail} {
  global failures
  if {$ok} {
    puts [format "pass  %-34s %s" $what $detail]
  } else {
    puts [format "FAIL  %-34s %s" $what $detail]
    incr failures
  }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ---------------------------------------------------------------- targets
set targets {
  sct_tile {
    aspect        {1.0 1.0}
    utilization   58.0
    routing_layer M6
    west          {feat_* wgt_* drain_slot* rst_n scan_en scan_in* clk}
    south         {drain_data* scan_out*}
    north         {}
    clock_pin     west_middle
    chains        12
    chain_prefix  {scan_in scan_out}
    chain_first   0
  }
  hoya_sct {
    aspect        {1.2 1.4}
    utilization   {}
    routing_layer M7
    west          {vox_valid vox_data* vox_last vox_ready wgt_valid wgt_data* wgt_last wgt_ready rst_n}
    south         {drain_* clk}
    north         {scan_*}
    clock_pin     south_west
    chains        24
    chain_prefix  {scan_in scan_out}
    chain_first   192
  }
}
if {![dict exists $targets $level]} {
  puts "FAIL  level                              unknown level $level"
  puts "CHECK FLOORPLAN FAIL"
  exit 1
}
set target [dict get $targets $level]

set stage $::env(CHECK_STAGE)

if {$stage eq "floorplan"} {
  # ---------------------------------------------------------- flow settings
  set config_text ""
  if {[catch {set handle [open $::env(CHECK_CONFIG)]} message]} {
    report 0 "flow settings" $message
  } else {
    set config_text [read $handle]
    close $handle
  }
  # The tile's flow settings name MAX_ROUTING_LAYER; the top's detailed
  # route names its signal layers by set_routing_layers.
  set layer_setting ""
  if {![regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $config_text -> layer_setting]} {
    regexp -line {^\s*set_routing_layers\s+-signal\s+\S+-(\S+)} $config_text -> layer_setting
  }
  report [expr {$layer_setting eq [dict get $target routing_layer]}] "routing layer setting" \
    "highest signal layer '$layer_setting', target [dict get $target routing_layer]"

  # ------------------------------------------------------------ floorplan
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set die_width  [um [$die dx]]
  set die_height [um [$die dy]]
  set aspect     [expr {$die_width / $die_height}]
  lassign [dict get $target aspect] aspect_low aspect_high
  report [expr {$aspect >= $aspect_low - 0.01 && $aspect <= $aspect_high + 0.01}] "outline aspect" \
    [format "%.1f x %.1f um, %.3f:1, target %s to %s" $die_width $die_height $aspect $aspect_low $aspect_high]

  set utilization_target [dict get $target utilization]
  if {$utilization_target ne ""} {
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE"} continue
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * $cell_area / $core_area}]
    report [expr {abs($utilization - $utilization_target) <= 1.0}] "starting utilization" \
      [format "%.1f%% of %.0f um2, target %.0f%%" $utilization $core_area $utilization_target]
  }

}

if {$stage eq "placed"} {
  # ------------------------------------------------------------------ pins
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  set die   [$block getDieArea]

  proc pin_side {bterm die} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {$box eq ""} { return none }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sides {}
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    return [list [join $sides ,] $x $y]
  }

  foreach side {west south north} {
    set patterns [dict get $target $side]
    set misplaced {}
    set count 0
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set wanted 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set wanted 1 }
      }
      if {!$wanted} continue
      incr count
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[lindex [pin_side $bterm $die] 0] ne $side} { lappend misplaced $name }
    }
    if {$patterns ne ""} {
      report [expr {$count > 0 && [llength $misplaced] == 0}] "pins on the $side edge" \
        "$count pins, [llength $misplaced] elsewhere [lrange $misplaced 0 4]"
    }
  }

  set clock [$block findBTerm clk]
  lassign [pin_side $clock $die] clock_side clock_x clock_y
  switch [dict get $target clock_pin] {
    west_middle {
      set offset [expr {abs([um [expr {$clock_y - ([$die yMin] + [$die yMax]) / 2}]])}]
      report [expr {$clock_side eq "west" && $offset <= 5.0}] "clock pin position" \
        [format "%s edge, %.1f um from the middle" $clock_side $offset]
    }
    south_west {
      set offset [um [expr {$clock_x - [$die xMin]}]]
      report [expr {$clock_side eq "south" && $offset <= 5.0}] "clock pin position" \
        [format "%s edge, %.1f um from the southwest corner" $clock_side $offset]
    }
  }

  # ---------------------------------------------------------------- macros
  if {$level eq "hoya_sct"} {
    set tiles {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} continue
      set name [$master getName]
      set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED PLACED}}]
      report $placed "macro placed" "[$inst getName] ($name) [$inst getPlacementStatus]"
      if {[string match fakeram7_256x256 $name]} {
        # Pins are on the macro's west edge, so a mirror about the y axis
        # turns them east toward the logic.
        report [expr {[$inst getOrient] in {MY R180}}] "feature SRAM pins face east" \
          "[$inst getName] [$inst getOrient]"
      }
      if {$name eq "sct_tile"} {
        lappend tiles [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]] \
          [um [[$inst getBBox] xMax]] [um [[$inst getBBox] yMax]]]
      }
    }
    report [expr {[llength $tiles] == 16}] "tile count" "[llength $tiles] tiles"

    # Channels between neighbouring tiles
    set widest 0.0
    foreach a $tiles {
      foreach b $tiles {
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        if {$bx0 > $ax1 && $by0 < $ay1 && $by1 > $ay0} {
          set gap [expr {$bx0 - $ax1}]
          if {$gap < 30.0 && $gap > $widest} { set widest $gap }
        }
        if {$by0 > $ay1 && $bx0 < $ax1 && $bx1 > $ax0} {
          set gap [expr {$by0 - $ay1}]
          if {$gap < 30.0 && $gap > $widest} { set widest $gap }
        }
      }
    }
    report [expr {$widest > 0.0 && $widest <= 10.0 + 1e-3}] "channels between tiles" \
      [format "widest %.2f um, limit 10 um" $widest]

    # Keep-outs: no standard cell in a vertical channel
    set intruders 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      foreach a $tiles {
        foreach b $tiles {
          lassign $a ax0 ay0 ax1 ay1
          lassign $b bx0 by0 bx1 by1
          if {$bx0 > $ax1 && $bx0 - $ax1 < 30.0 && $ay0 == $by0} {
            if {$x > $ax1 && $x < $bx0 && $y > $ay0 && $y < $ay1} { incr intruders }
          }
        }
      }
    }
    report [expr {$intruders == 0}] "vertical channels keep-out" "$intruders cells inside"
  }

  # ---------------------------------------------------------------- chains
  # Walks each chain backward from its scan output port through buffers,
  # inverters and scan flip-flops to its scan input port.
  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
  }

  set chain_count [dict get $target chains]
  set first       [dict get $target chain_first]
  set longest     0
  set broken      {}
  set seen        [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set index  [expr {$first + $chain}]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$output eq "" || [$output getNet] eq ""} {
      lappend broken $index
      continue
    }
    set net   [$output getNet]
    set flops 0
    set ended 0
    for {set step 0} {$step < 5000} {incr step} {
      if {[lsearch -exact [lmap term [$net getBTerms] {$term getName}] "scan_in\[$index\]"] >= 0} {
        set ended 1
        break
      }
      set driver [driver_of $net]
      if {$driver eq ""} break
      set inst   [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        incr flops
        dict set seen [$inst getName] 1
        set next [$inst findITerm SI]
      } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
        set next [$inst findITerm A]
      } else {
        break
      }
      if {$next eq "" || [$next getNet] eq ""} break
      set net [$next getNet]
    }
    if {!$ended} { lappend broken $index }
    if {$flops > $longest} { set longest $flops }
  }
  report [expr {[llength $broken] == 0}] "scan chains stitched" \
    "$chain_count chains from scan_in\[$first\], broken: [lrange $broken 0 5]"
  report [expr {$longest <= 400 && $longest > 0}] "chain length" "longest $longest flip-flops, limit 400"

  set plain 0
  set unchained 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # The tiles and SRAMs of the top are macros with a clock pin, not flops
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$master getName]
    if {[string match ICG* $name] || [string match DHL* $name] || [string match DLL* $name]} continue
    if {![string match SDF* $name]} {
      incr plain
    } elseif {![dict exists $seen [$inst getName]]} {
      incr unchained
    }
  }
  report [expr {$plain == 0}] "every flip-flop a scan flip-flop" "$plain plain flip-flops"
  report [expr {$unchained == 0}] "every scan flip-flop chained" "$unchained outside the chains"

}

if {$stage ni {floorplan placed}} {
  report 0 "stage" "unknown stage $stage"
}

if {$failures == 0} {
  puts "CHECK FLOORPLAN PASS"
  exit 0
}
puts "CHECK FLOORPLAN FAIL ($failures targets missed)"
exit 1

# ============================================================================
# route.tcl: top detailed route and its marker count
# ============================================================================

# The guides use M2 to M7 only, as M8 had no capacity at global route. The
# thread count comes from the session. The rounds stop at 30: in run top-r2
# the first two took 56 minutes and left 1,657 markers, the fourth left 127
# and the twelfth 29, and some 15 rounds more, at one to three minutes
# each, left 22 to 25. The router writes its report only when markers are
# left, and the count of them is returned.
#
# The register trees' inner nets are routed as signals, as in the global
# route that laid their guides on the signal layers, and marked as clocks
# again after.
proc route_detailed {drc_report} {
  set register_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getName] ne "clk" &&
        ![regexp {^clknet_clk_(trunk|tiles|band_hop|strip_hop|array_hop)} [$net getName]]} {
      $net setSigType SIGNAL
      lappend register_nets $net
    }
  }

  file delete $drc_report
  set_routing_layers -signal M2-M7 -clock M6-M7
  detailed_route \
    -output_drc $drc_report \
    -droute_end_iter 30 \
    -verbose 1

  foreach net $register_nets {
    $net setSigType CLOCK
  }

  set markers 0
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    set markers [llength [regexp -all -inline -line {^violation type} [read $report]]]
    close $report
  }
  return $markers
}

# ============================================================================
# Markers of a router report
# ============================================================================
# Each marker is read with its box and the nets that it names, and falls in
# one class: tile (its box reaches into a tile, where the tile's own metal
# lies under the abstract's obstruction), nets (it names two nets or
# more), strip (it lies against a strip and names one net at most; the
# strips are gone from each stage's database) or other. A wire of a top
# net in a tile that touches tile metal is a short in the sign-off's LVS.

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc marker_class {marker} {
  if {![info exists ::marker_tile_boxes]} {
    set ::marker_tile_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq "sct_tile"} {
        set box [$inst getBBox]
        lappend ::marker_tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set ::marker_strip_boxes [edge_strip_boxes]
  }
  set box [dict get $marker box]
  foreach tile $::marker_tile_boxes {
    if {[boxes_overlap $box $tile]} {
      return tile
    }
  }
  if {[llength [dict get $marker nets]] >= 2} {
    return nets
  }
  foreach strip $::marker_strip_boxes {
    if {[boxes_overlap $box $strip]} {
      return strip
    }
  }
  return other
}

# Markers of a report as dicts {type nets layer box}, the box in database
# units. A report that is missing holds no marker, as the router writes
# none then. A marker without its box, or a line that is not read, stops
# the stage.
proc read_markers {path} {
  set markers {}
  if {![file exists $path]} {
    return $markers
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set report [open $path]
  set marker {}
  foreach line [split [read $report] "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^violation type: *(.*)$} $line -> type]} {
      if {[llength $marker]} {
        error "route: a marker of $path has no box"
      }
      set marker [dict create type $type nets {} layer {}]
    } elseif {[regexp {^srcs: *(.*)$} $line -> sources]} {
      set nets {}
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend nets $name
      }
      dict set marker nets [lsort -unique $nets]
    } elseif {[regexp {^bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)$} \
                 $line -> x0 y0 x1 y1 layer]} {
      if {![llength $marker]} {
        error "route: a box of $path stands before its marker's type"
      }
      dict set marker layer $layer
      dict set marker box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                             [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
      lappend markers $marker
      set marker {}
    } elseif {![regexp {^congestion information:} $line]} {
      error "route: line of $path not read: $line"
    }
  }
  close $report
  if {[llength $marker]} {
    error "route: the last marker of $path has no box"
  }
  return $markers
}

# Prints each marker but those against a strip alone, and the count of
# each class, and returns the counts
proc report_markers {prefix label markers} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set counts [dict create tile 0 nets 0 strip 0 other 0]
  foreach marker $markers {
    set class [marker_class $marker]
    dict incr counts $class
    if {$class ne "strip"} {
      lassign [dict get $marker box] x0 y0 x1 y1
      puts [format "%s: %s: %-5s %-24s %-3s (%.3f, %.3f) - (%.3f, %.3f) %s" $prefix $label $class \
              [dict get $marker type] [dict get $marker layer] \
              [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
              [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [join [dict get $marker nets]]]
    }
  }
  puts "$prefix: $label: [llength $markers] markers: [dict get $counts tile] in a tile,\
        [dict get $counts nets] between nets, [dict get $counts strip] against a strip alone,\
        [dict get $counts other] other"
  return $counts
}

# ============================================================================
# Nets around markers
# ============================================================================

# Nets that the stage never takes up unless a marker names them: the trunk
# and the tile tree, routed alone on M6 and M7 with their own guides, and
# the supplies.
proc held_net {net} {
  return [expr {[$net isSpecial] || [$net getName] eq "clk" ||
                [regexp {^clknet_clk_(trunk|tiles|band_hop|strip_hop|array_hop)} [$net getName]]}]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    # The report escapes the brackets of a bus bit, and some nets keep the
    # backslashes in their database name (tile_drain_data\[557\]), so each
    # name is looked up as written first.
    set net [[ord::get_db_block] findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    error "route: no net $name in the routed database"
  }
  return $net
}

# The nets to route again around markers: those that the markers name, and
# every net not held whose guide crosses a marker's box grown by one gcell
# (0.6 um) on each side. Markers against a strip alone are left out.
proc nets_around {markers} {
  set grow [expr {round(0.6 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set windows {}
  set nets [dict create]
  foreach marker $markers {
    if {[marker_class $marker] eq "strip"} {
      continue
    }
    lassign [dict get $marker box] x0 y0 x1 y1
    lappend windows [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    foreach name [dict get $marker nets] {
      set net [find_net $name]
      if {![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  if {![llength $windows]} {
    return {}
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $nets [$net getName]] || [held_net $net]} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set guide_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set hit 0
      foreach window $windows {
        if {[boxes_overlap $guide_box $window]} {
          set hit 1
          break
        }
      }
      if {$hit} {
        dict set nets [$net getName] $net
        break
      }
    }
  }
  return [dict values $nets]
}

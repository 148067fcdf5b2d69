# ============================================================================
# floorplan.tcl: top outline, tile array, SRAMs, rows and pins
# ============================================================================

source [file dirname [info script]]/load.tcl

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc lcm {a b} {
  expr {$a / [gcd $a $b] * $b}
}

proc snap_down {value grid} {
  expr {($value / $grid) * $grid}
}

proc snap_up {value grid} {
  expr {(($value + $grid - 1) / $grid) * $grid}
}

proc um {value} {
  expr {round($value * $::dbu)}
}

# Legal origin steps of a macro, in dbu: the site and row, and the track
# pitch of every layer that carries one of its signal pins. With rows off,
# the row height is left out of the vertical step.
proc macro_grid {master site {rows on}} {
  set x_grid [$site getWidth]
  set y_grid [expr {$rows eq "on" ? [$site getHeight] : 1}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        if {[$layer getDirection] eq "VERTICAL"} {
          set x_grid [lcm $x_grid [$layer getPitchX]]
        } else {
          set y_grid [lcm $y_grid [$layer getPitchY]]
        }
      }
    }
  }
  return [list $x_grid $y_grid]
}

# ============================================================================
# Macros by name
# ============================================================================

set tiles        {}
set feature_rams {}
set coord_rams   {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^tile\\?\[([0-9]+)\\?\]\.u_tile$} $name -> index]} {
    dict set tiles $index $inst
  } elseif {[regexp {(?:^|[./])u_feat_ram([0-3])[./]u_ram$} $name -> index]} {
    dict set feature_rams $index $inst
  } elseif {[regexp {(?:^|[./])u_coord_ram_([ab][01])[./]u_ram$} $name -> index]} {
    dict set coord_rams $index $inst
  }
}
if {[dict size $tiles] != 16 || [dict size $feature_rams] != 4 || [dict size $coord_rams] != 4} {
  error "floorplan: found [dict size $tiles] tiles, [dict size $feature_rams] feature and\
         [dict size $coord_rams] coordinate SRAMs, expected 16, 4 and 4"
}

set site_name asap7sc7p5t
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [$site getHeight]

# ============================================================================
# Outline
# ============================================================================
# The tile pitch is the largest step on the tile's grid that keeps every
# channel within 10 um. The die is 1.3 times as wide as it is tall, and the
# array is flush with the east edge of the core, which is inset by 1.08 um.

# The tile needs no row alignment, since its rails are its own and the top
# joins its grid on M6. Its vertical step is then the M4 pitch of its input
# pins (48 nm) and not 2.16 um, which lets the horizontal channels, the row
# lanes, grow from 8.1 to almost 10 um.
set tile_master [[dict get $tiles 0] getMaster]
set tile_width  [$tile_master getWidth]
set tile_height [$tile_master getHeight]
lassign [macro_grid $tile_master $site off] tile_x_grid tile_y_grid

set x_pitch [snap_down [expr {$tile_width  + [um 10.0]}] $tile_x_grid]
set y_pitch [snap_down [expr {$tile_height + [um 10.0]}] $tile_y_grid]
set array_width  [expr {3 * $x_pitch + $tile_width}]
set array_height [expr {3 * $y_pitch + $tile_height}]

set core_margin  [um 1.08]
set array_y      [snap_up [expr {$core_margin + [um 30.0]}] $tile_y_grid]
set north_margin [um 10.0]
set die_height   [snap_up [expr {$array_y + $array_height + $north_margin + $core_margin}] $row_height]
set array_x      [snap_up [expr {round(1.3 * $die_height) - $array_width - $core_margin}] $tile_x_grid]
set die_width    [expr {$array_x + $array_width + $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height]] \
  -core_area [list [ord::dbu_to_microns $core_margin] [ord::dbu_to_microns $core_margin] \
                   [ord::dbu_to_microns [expr {$die_width - $core_margin}]] \
                   [ord::dbu_to_microns [expr {$die_height - $core_margin}]]] \
  -site $site_name
source $platform/openRoad/make_tracks.tcl

# ============================================================================
# Tile array
# ============================================================================

dict for {index inst} $tiles {
  set row    [expr {$index / 4}]
  set column [expr {$index % 4}]
  $inst setOrient R0
  $inst setLocation [expr {$array_x + $column * $x_pitch}] [expr {$array_y + $row * $y_pitch}]
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Feature SRAMs
# ============================================================================
# One column on the west side, mirrored so that the pins on the macro's left
# edge face east toward the lane selects. A 10 um strip west of it holds the
# stream input registers. The gaps between the macros pass M1 to M4 routes.

set feature_master [[dict get $feature_rams 0] getMaster]
lassign [macro_grid $feature_master $site] feature_x_grid feature_y_grid
set feature_width  [$feature_master getWidth]
set feature_height [$feature_master getHeight]

set feature_x   [snap_up [expr {$core_margin + [um 10.0]}] $feature_x_grid]
set feature_gap [snap_down [expr {($die_height - 4 * $feature_height) / 5}] $feature_y_grid]
set feature_y   [snap_down [expr {($die_height - 4 * $feature_height - 3 * $feature_gap) / 2}] $feature_y_grid]

foreach index {0 1 2 3} {
  set inst [dict get $feature_rams $index]
  $inst setOrient MY
  $inst setLocation $feature_x [expr {$feature_y + $index * ($feature_height + $feature_gap)}]
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Coordinate SRAMs
# ============================================================================
# One column in the band between the feature SRAMs and the array, pins west
# toward the finder. Engine A sits above engine B, each with its even and
# odd halves together. East of the column are the sequencer and the
# distribution registers.

set coord_master [[dict get $coord_rams a0] getMaster]
lassign [macro_grid $coord_master $site] coord_x_grid coord_y_grid
set coord_height [$coord_master getHeight]

set finder_band [um 45.0]
set coord_gap   [snap_up [um 4.0] $coord_y_grid]
set coord_x     [snap_up [expr {$feature_x + $feature_width + $finder_band}] $coord_x_grid]
set coord_y     [snap_down [expr {($die_height - 4 * $coord_height - 3 * $coord_gap) / 2}] $coord_y_grid]

set slot 0
foreach index {b1 b0 a1 a0} {
  set inst [dict get $coord_rams $index]
  $inst setOrient R0
  $inst setLocation $coord_x [expr {$coord_y + $slot * ($coord_height + $coord_gap)}]
  $inst setPlacementStatus FIRM
  incr slot
}

# ============================================================================
# Rows, channels and taps
# ============================================================================
# Rows stop 1.08 um beside and 0.54 um above and below every macro. The
# vertical channels between tiles carry wires only, so their row pieces are
# removed. No placement blockage is added there: the placer counts every
# blockage into each placement region and then diverges (GPL-0304).

set halo_x 1.08
set halo_y 0.54
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

set channels {}
foreach row {0 1 2 3} {
  foreach column {0 1 2} {
    set x0 [expr {$array_x + $column * $x_pitch + $tile_width}]
    set x1 [expr {$array_x + ($column + 1) * $x_pitch}]
    set y0 [expr {$array_y + $row * $y_pitch}]
    set y1 [expr {$y0 + $tile_height}]
    lappend channels [list $x0 $y0 $x1 $y1]
  }
}

set removed_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {[$box xMin] >= $x0 - [um $halo_x] && [$box xMax] <= $x1 + [um $halo_x] &&
        [$box yMin] >= $y0 - [um $halo_y] && [$box yMax] <= $y1 + [um $halo_y]} {
      odb::dbRow_destroy $row
      incr removed_rows
      break
    }
  }
}

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# ============================================================================
# Pins
# ============================================================================

source [file dirname [info script]]/pins.tcl

# ============================================================================
# Tie cells
# ============================================================================

repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# ============================================================================
# Report
# ============================================================================

set report [open $::env(HOYA_SCT_BUILD)/reports/floorplan.rpt w]
puts $report [format "%-24s %10.3f x %.3f um" die [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height]]
puts $report [format "%-24s %10.3f x %.3f um" tile [ord::dbu_to_microns $tile_width] [ord::dbu_to_microns $tile_height]]
puts $report [format "%-24s %10.3f x %.3f um" "tile pitch" [ord::dbu_to_microns $x_pitch] [ord::dbu_to_microns $y_pitch]]
puts $report [format "%-24s %10.3f x %.3f um" channels \
  [ord::dbu_to_microns [expr {$x_pitch - $tile_width}]] [ord::dbu_to_microns [expr {$y_pitch - $tile_height}]]]
puts $report [format "%-24s %10.3f um" "array west edge" [ord::dbu_to_microns $array_x]]
puts $report [format "%-24s %10.3f um" "drain strip" [ord::dbu_to_microns [expr {$array_y - $core_margin}]]]
puts $report [format "%-24s %10.3f um" "north margin" [ord::dbu_to_microns [expr {$die_height - $core_margin - $array_y - $array_height}]]]
puts $report [format "%-24s %10.3f um" "feature SRAM x" [ord::dbu_to_microns $feature_x]]
puts $report [format "%-24s %10.3f um" "coordinate SRAM x" [ord::dbu_to_microns $coord_x]]
puts $report [format "%-24s %10d" "channel rows removed" $removed_rows]
close $report

write_db $::env(HOYA_SCT_OUTPUT)

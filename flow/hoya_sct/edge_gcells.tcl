# ============================================================================
# edge_gcells.tcl: judgment route of the placed top, read at the tiles'
# west edges
# ============================================================================
# Routes the placed top globally, with the strips of strips.tcl laid when
# EDGE_STRIPS is 1 and without them when it is 0, and reads the route
# in the gcells that the strips cross. For each such gcell and for M3 and
# M5, the layers of the pins' vias, it counts the nets whose guide crosses
# the gcell on that layer against the tracks that the gcell keeps outside
# the tile and outside the strip, which are all that the detailed route
# can use there. The database is not kept.

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/routing_layers.tcl
source [file dirname [info script]]/strips.tcl

set with_strips $::env(EDGE_STRIPS)
if {$with_strips} {
  set strips [create_edge_strips]
  puts "edge_gcells: [llength $strips] strips laid"
}
global_route -allow_congestion -congestion_iterations 10 -verbose

set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set strip_boxes [edge_strip_boxes]

# Tracks of a vertical layer between x0 and x1
proc tracks_between {layer x0 x1} {
  set pattern [[$::block findTrackGrid $layer] getGridPatternX 0]
  lassign $pattern origin count step
  set first [expr {max(0, int(ceil(double($x0 - $origin) / $step)))}]
  set last  [expr {min($count - 1, int(floor(double($x1 - 1 - $origin) / $step)))}]
  return [expr {max(0, $last - $first + 1)}]
}

# The gcells that the strips cross: {column row} -> the x range left to
# the detailed route (west of the strip)
set edge_cells [dict create]
foreach box $strip_boxes {
  lassign $box sx0 sy0 sx1 sy1
  for {set i 0} {$i < [llength $xs]} {incr i} {
    set gx0 [lindex $xs $i]
    set gx1 [expr {$i + 1 < [llength $xs] ? [lindex $xs [expr {$i + 1}]] : [[$block getDieArea] xMax]}]
    if {$gx1 <= $sx0 || $gx0 >= $sx1} {
      continue
    }
    for {set j 0} {$j < [llength $ys]} {incr j} {
      set gy0 [lindex $ys $j]
      set gy1 [expr {$j + 1 < [llength $ys] ? [lindex $ys [expr {$j + 1}]] : [[$block getDieArea] yMax]}]
      if {$gy1 <= $sy0 || $gy0 >= $sy1} {
        continue
      }
      dict set edge_cells "$i $j" [list $gx0 [expr {min($gx1, $sx0)}] $gx0 $gx1 $gy0 $gy1]
    }
  }
}

# Guides on M3 and M5 that cross each edge gcell
set usage [dict create]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {$name ni {M3 M5}} {
      continue
    }
    set box [$guide getBox]
    dict for {cell range} $edge_cells {
      lassign $range free0 free1 gx0 gx1 gy0 gy1
      if {[$box xMin] < $gx1 && [$box xMax] > $gx0 && [$box yMin] < $gy1 && [$box yMax] > $gy0} {
        dict incr usage "$cell $name"
      }
    }
  }
}

foreach name {M3 M5} {
  set layer [$tech findLayer $name]
  set used 0
  set free 0
  set over 0
  set over_by 0
  dict for {cell range} $edge_cells {
    lassign $range free0 free1
    set tracks [tracks_between $layer $free0 $free1]
    set nets [expr {[dict exists $usage "$cell $name"] ? [dict get $usage "$cell $name"] : 0}]
    incr used $nets
    incr free $tracks
    if {$nets > $tracks} {
      incr over
      incr over_by [expr {$nets - $tracks}]
    }
  }
  puts [format "edge_gcells: strips %d %s: %d edge gcells, %d guides in them, %d tracks west of the strips, %d gcells with more guides than those tracks (%d guides over)" \
          $with_strips $name [dict size $edge_cells] $used $free $over $over_by]
}

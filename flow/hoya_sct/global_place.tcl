# ============================================================================
# global_place.tcl: global placement and scan stitching
# ============================================================================

source [file dirname [info script]]/load.tcl

source [file dirname [info script]]/routing_layers.tcl
global_connect

# ============================================================================
# Placement regions
# ============================================================================
# Inclusive regions hold the drain logic in the drain strip. Without them
# the placer draws the collectors toward the west band, and the 2,048 drain
# wires then cross the tiles, where only M7 runs and only north-south. The
# groups are made here because the scan swap rebuilt every flop.

proc place_group {name pattern boxes} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group   [odb::dbGroup_create $region $name]
  set members 0
  set flops   {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
      lappend flops [$inst getName]
    }
  }

  # Synthesis is flat, so only the flops keep their unit's name. The gates
  # of their input cones, back to other flops, ports and macros, join them.
  set cells {}
  foreach flop $flops {
    lappend cells {*}[get_cells -quiet [string map {[ \\[ ] \\]} [string map {\\ {}} $flop]]]
  }
  if {[llength $cells] != [llength $flops]} {
    error "global_place: found [llength $cells] of the [llength $flops] cells of region $name in the timer"
  }
  set data_pins [get_pins -of_objects $cells -filter "name == D"]
  foreach cell [get_fanin -to $data_pins -only_cells -flat] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name] || [string match TAP* $master_name]} {
      continue
    }
    $group addInst $inst
    incr members
  }
  if {!$members} {
    error "global_place: no cell matches $pattern for region $name"
  }
  puts "global_place: region $name holds $members cells"
}

set tile_boxes {}
foreach inst [$block getInsts] {
  if {[regexp {^tile\\?\[([0-9]+)\\?\]\.u_tile$} [$inst getName] -> index]} {
    dict set tile_boxes $index [$inst getBBox]
  }
}

# Each column collector sits in the upper half of the strip under its own
# column, so that the column's 512 drain wires come straight down over the
# tiles on M7. The FIFO and the reader take the lower half between the
# middles of the outer columns. The regions do
# not overlap, since overlapping regions made the placer diverge (GPL-0307).
set core     [$block getCoreArea]
set halo     [expr {round(0.54 * $dbu)}]
set row      [expr {round(0.27 * $dbu)}]
set strip_y1 [expr {[[dict get $tile_boxes 0] yMin] - $halo}]
set strip_ym [expr {([$core yMin] + ($strip_y1 - [$core yMin]) / 2) / $row * $row}]
foreach column {0 1 2 3} {
  set box [dict get $tile_boxes $column]
  place_group drain_column_$column [format {^u_drain\.g_column\\?\[%d\\?\]\.} $column] \
    [list [list [$box xMin] $strip_ym [$box xMax] $strip_y1]]
}
set fifo_x0  [expr {([[dict get $tile_boxes 0] xMin] + [[dict get $tile_boxes 0] xMax]) / 2}]
set fifo_x1  [expr {([[dict get $tile_boxes 3] xMin] + [[dict get $tile_boxes 3] xMax]) / 2}]
place_group drain {^u_drain\.} [list [list $fifo_x0 [$core yMin] $fifo_x1 $strip_ym]]

# The weight distribution's three 512-bit stages stand in the band between
# the coordinate SRAMs and the array, as the floorplan plans. Left free, the
# placer drew them to the middle of the array: in run rel-3, 517 stage
# flops, 622 hold buffers of the clock tree stage and 744 other cells stood
# in the channel between tile rows 1 and 2 over column 0 (2,745 cells, against 702 and 151 in the
# channels below and above), and the global route overflowed at both ends
# of that channel. The row registers get lanes of their own below.
set band_x0 0
foreach inst [$block getInsts] {
  if {[regexp {u_coord_ram_[ab][01][./]u_ram$} [$inst getName]]} {
    set band_x0 [expr {max($band_x0, [[$inst getBBox] xMax])}]
  }
}
if {$band_x0 == 0} {
  error "global_place: no coordinate SRAM found for the band's west edge"
}
set band_x0 [expr {$band_x0 + 2 * $halo}]
set band_x1 [expr {[[dict get $tile_boxes 0] xMin] - 2 * $halo}]
place_group weight_stages {^u_weight_dist\.g_stage\\?\[[0-9]+\\?\]\.} \
  [list [list $band_x0 $strip_y1 $band_x1 [$core yMax]]]

# Each tile row's last registers stand beside the half of the tiles' west
# edge that their pins are on: the weight pins lie between 14 and 40 um up
# the edge and the feature pins between 42 and 81 um. Row r's weight
# registers therefore stand in the channel below the row (row 0's at the
# west end of the drain strip), and its feature broadcast registers in the
# channel above it (row 3's in the north margin), so that each channel
# carries one row's weights and the row below's features. Left free, the
# placer put the broadcast registers of rows 0 and 1 and the weight
# registers of row 2 and part of row 1 into the channel between rows 1 and
# 2 (rel-3 trial C). With both of a row's buses in the channel below it
# (run top-t7), the repair buffers of the feature nets went to the channel
# above, next to the pins, and the global route crossed the tiles of
# columns 0 and 2 between the feature pins of neighbouring tiles, where no
# horizontal layer is free: 10,895 of 13,578 gcells over after three
# rounds had no capacity.
place_group lane_0 {^u_weight_dist\.g_row\\?\[0\\?\]\.} \
  [list [list $band_x0 [$core yMin] $band_x1 [expr {$strip_y1 - $halo}]]]
foreach row {1 2 3} {
  set below [dict get $tile_boxes [expr {4 * ($row - 1)}]]
  set above [dict get $tile_boxes [expr {4 * $row}]]
  set east  [dict get $tile_boxes [expr {4 * $row + 3}]]
  place_group lane_$row [format {^(u_weight_dist\.g_row\\?\[%d\\?\]|u_broadcast\.g_row\\?\[%d\\?\])\.} \
      $row [expr {$row - 1}]] \
    [list [list [expr {[$above xMin] - $halo}] [expr {[$below yMax] + $halo}] [$east xMax] [expr {[$above yMin] - $halo}]]]
}
set top_west [dict get $tile_boxes 12]
set top_east [dict get $tile_boxes 15]
place_group lane_4 {^u_broadcast\.g_row\\?\[3\\?\]\.} \
  [list [list [expr {[$top_west xMin] - $halo}] [expr {[$top_west yMax] + $halo}] [$top_east xMax] [$core yMax]]]

# ASAP7's scan flop has only an inverted output, so each row register
# drives the tiles through an inverter, which joins no region by the
# fan-in rule above. In run top-t8 the placer pushed those inverters out
# of the full channels and past the weight stages' region, to x = 97 um in
# the band, and the row buses then ran from there across tile column 0 at
# the height of their pins, where no horizontal layer is free (11,455 of
# 14,826 gcells over after three rounds had no capacity). The inverters and
# buffers that a lane's flops drive join the lane.
foreach group [$block getGroups] {
  if {![string match lane_* [$group getName]]} {
    continue
  }
  set added 0
  foreach inst [$group getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [$load getGroup] eq "NULL" &&
          [regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
        $group addInst $load
        incr added
      }
    }
  }
  puts "global_place: region [$group getName] takes $added output cells of its flops"
}

# An inclusive region keeps the other cells out in global placement: in
# run top-t8 the band-wide region of the weight stages and the full-length
# lanes pushed the port buffers of scan_in and the row registers' output
# inverters to the band west of the stages (x = 4 to 97 um), and
# scan_in[32] reached tile[2] through 700 um of wire (setup -416.6 ps after
# the clock tree's repair). Each of these regions is therefore cut down to
# twice its cells' area, against the array's west edge and, for the lanes,
# at the west end of their channel (lanes 1 to 4 no shorter than tile
# column 0 is wide, below).
proc group_area {group} {
  set area 0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  return $area
}

proc refit_group {name box} {
  set block  [ord::get_db_block]
  set group  [$block findGroup $name]
  set insts  [$group getInsts]
  foreach inst $insts {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy [$block findRegion $name]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "global_place: region %s cut to %.1f %.1f %.1f %.1f um" $name \
    {*}[lmap value $box {ord::dbu_to_microns $value}]]
}

proc fitted_length {name height minimum} {
  set area [group_area [[ord::get_db_block] findGroup $name]]
  return [expr {max($minimum, round(2.0 * $area / $height))}]
}

set band_width   [expr {min($band_x1 - $band_x0, round(32 * $dbu))}]
set middle_y     [expr {([[dict get $tile_boxes 4] yMax] + [[dict get $tile_boxes 8] yMin]) / 2}]
set stage_height [fitted_length weight_stages $band_width 0]
refit_group weight_stages [list [expr {$band_x1 - $band_width}] [expr {$middle_y - $stage_height / 2}] \
  $band_x1 [expr {$middle_y + $stage_height / 2}]]
set lane_0_height [expr {$strip_y1 - $halo - [$core yMin]}]
refit_group lane_0 [list [expr {$band_x1 - [fitted_length lane_0 $lane_0_height [expr {10 * $dbu}]]}] \
  [$core yMin] $band_x1 [expr {$strip_y1 - $halo}]]
# Lanes 1 to 4 run the width of tile column 0. At 30 um (run top-t11)
# the lane's cells and pins stood packed in the mouth of the channel,
# where the first route of the global-route stage ended with 271 gcells
# over after 58 rounds; at column 0's width (run top-t12) it ended with
# 163 after 60 rounds, one of them in its congestion report.
foreach lane {lane_1 lane_2 lane_3 lane_4} {
  set box    [lindex [[$block findRegion $lane] getBoundaries] 0]
  set length [fitted_length $lane [expr {[$box yMax] - [$box yMin]}] \
    [expr {[[dict get $tile_boxes 0] xMax] - [$box xMin]}]]
  refit_group $lane [list [$box xMin] [$box yMin] [expr {[$box xMin] + $length}] [$box yMax]]
}

# ============================================================================
# A driver of its own for each tile's inputs
# ============================================================================
# A row's feature bits each drive the same pin on the four tiles of the
# row, and the row and bank controls drive all sixteen tiles. With one net
# for all of them, the route ran from a shared buffer in the channel
# crossing east of tile column 2 straight west across the tiles of column
# 2 at the height of their pins, where no horizontal layer is free: in the
# three-round judgment route of run top-t9, 6,006 of 6,674 gcells over were
# on about 40 such nets. Each tile outside column 0 therefore gets a copy
# of the net's driving inverter or buffer, fed from the driver's input, in
# the channel crossing at its north-west corner (pins in the tile's upper
# half, the feature pins) or its south-west corner (lower half). The
# original driver keeps the tiles of column 0, which face the band. Every
# net from the driver's input then joins the crossings along the channels,
# and each tile's net runs only down or up its own west edge.

proc tile_pin_side {iterm} {
  set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
  set height [[[$iterm getInst] getMaster] getHeight]
  return [expr {([$box yMin] + [$box yMax]) / 2 > $height / 2 ? "north" : "south"}]
}

set tile_index {}
foreach {index box} $tile_boxes {
  set tile [$block findInst [format {tile\[%d\].u_tile} $index]]
  if {$tile eq "NULL"} {
    set tile [$block findInst [format {tile[%d].u_tile} $index]]
  }
  if {$tile eq "NULL"} {
    error "global_place: tile $index not found by name"
  }
  dict set tile_index [$tile getName] $index
}

# Crossing box west of column c (1 to 3) on channel boundary b (0 below
# row 0, the drain strip's top, to 4 above row 3, the north margin).
proc crossing_box {column boundary} {
  global tile_boxes halo strip_y1 core
  set x0 [expr {[[dict get $tile_boxes [expr {$column - 1}]] xMax] + $halo}]
  set x1 [expr {[[dict get $tile_boxes $column] xMin] - $halo}]
  if {$boundary == 0} {
    set y1 $strip_y1
    set y0 [expr {$y1 - ([[dict get $tile_boxes 4] yMin] - [[dict get $tile_boxes 0] yMax] - 2 * $halo)}]
  } elseif {$boundary == 4} {
    set y0 [expr {[[dict get $tile_boxes 12] yMax] + $halo}]
    set y1 [$core yMax]
  } else {
    set y0 [expr {[[dict get $tile_boxes [expr {4 * ($boundary - 1)}]] yMax] + $halo}]
    set y1 [expr {[[dict get $tile_boxes [expr {4 * $boundary}]] yMin] - $halo}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# The crossing group of a tile pin outside column 0, made when first asked
set split_groups {}
proc crossing_group {iterm} {
  global split_groups tile_index block
  set index    [dict get $tile_index [[$iterm getInst] getName]]
  set column   [expr {$index % 4}]
  set tile_row [expr {$index / 4}]
  set side     [tile_pin_side $iterm]
  set boundary [expr {$side eq "north" ? $tile_row + 1 : $tile_row}]
  set name     split_c${column}_b${boundary}_${side}
  if {![dict exists $split_groups $name]} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[crossing_box $column $boundary]
    dict set split_groups $name [odb::dbGroup_create $region $name]
  }
  return [dict get $split_groups $name]
}

proc tile_column {iterm} {
  return [expr {[dict get $::tile_index [[$iterm getInst] getName]] % 4}]
}

set split_nets {}
set own_nets   {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set tile_pins {}
  set others 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$iterm isInputSignal] && [dict exists $tile_index [$inst getName]]} {
      lappend tile_pins $iterm
    } else {
      incr others
    }
  }
  if {![llength $tile_pins]} {
    continue
  }
  if {$driver eq "" || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
    error "global_place: net [$net getName] reaches [llength $tile_pins] tiles from a driver that\
           is not an inverter or buffer"
  }
  if {[llength $tile_pins] > 1} {
    lappend split_nets [list $net $driver $tile_pins]
  } elseif {!$others && [tile_column [lindex $tile_pins 0]]} {
    lappend own_nets [list $driver [lindex $tile_pins 0]]
  }
}

# A tile's weight bits each have a net of their own, driven by the row
# register's output inverter, which the lane took in above. Placed in the
# lane, that inverter left the net's whole length to the tile pin: in the
# judgment route of run top-t10 the placement's repair buffers of the
# weight nets of tiles 1, 2, 9 and 10 stood at the band's edge at the
# height of their pins, 38 of the 66 nets whose route crossed a tile ended
# on a weight pin, and the six longest crossings (93 to 186 um) were weight
# nets of those tiles.
# The inverter moves to the tile's crossing, and the register's output
# runs along the channel to it.
foreach entry $own_nets {
  lassign $entry driver iterm
  set group [$driver getGroup]
  if {$group ne "NULL"} {
    $group removeInst $driver
  }
  [crossing_group $iterm] addInst $driver
}

set split_count  0
foreach entry $split_nets {
  lassign $entry net driver tile_pins
  set input ""
  set output ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  foreach iterm $tile_pins {
    if {![tile_column $iterm]} {
      continue
    }
    set index [dict get $tile_index [[$iterm getInst] getName]]
    set copy [odb::dbInst_create $block [$driver getMaster] tile_in_${index}_${split_count}]
    set copy_net [odb::dbNet_create $block tile_in_${index}_${split_count}]
    [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    $iterm disconnect
    $iterm connect $copy_net
    [crossing_group $iterm] addInst $copy
    incr split_count
  }
  if {[llength [$net getITerms]] == 1} {
    error "global_place: driver [$driver getName] of [$net getName] is left without loads"
  }
}
global_connect

# Each crossing region is cut to four times its cells' area, against the
# row whose pins its cells drive, across the whole width of the channel
# between the columns.
set site_height [expr {round(0.27 * $dbu)}]
dict for {name group} $split_groups {
  set box [lindex [[$block findRegion $name] getBoundaries] 0]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set height [expr {max(4 * $site_height,
    round(4.0 * [group_area $group] / ($x1 - $x0) / $site_height + 1) * $site_height)}]
  if {[string match *_north $name]} {
    set y0 [$box yMin]
    set y1 [expr {$y0 + $height}]
  } else {
    set y1 [$box yMax]
    set y0 [expr {$y1 - $height}]
  }
  refit_group $name [list $x0 $y0 $x1 $y1]
}

# No net may now reach a tile outside column 0 together with another tile
set shared 0
foreach net [$block getNets] {
  set tiles {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [dict exists $tile_index $name]} {
      lappend tiles [dict get $tile_index $name]
    }
  }
  if {[llength $tiles] > 1 && [llength [lsearch -all -inline -not -exact [lmap t $tiles {expr {$t % 4}}] 0]]} {
    if {[$net getSigType] eq "SIGNAL" && ![llength [$net getBTerms]]} {
      incr shared
    }
  }
}
if {$shared} {
  error "global_place: $shared nets still reach a tile outside column 0 and another tile"
}
puts "global_place: [llength $split_nets] nets on several tiles, $split_count drivers copied and\
      [llength $own_nets] moved into [dict size $split_groups] crossings"

# ============================================================================
# Placement without pins
# ============================================================================
# Gives each flop a location to stitch by. Pins are placed afterwards from
# the stitched netlist.

global_placement -skip_io -density 0.60 -max_phi_coef 1.0

# ============================================================================
# Scan chains
# ============================================================================
# The top's own chains are the scan ports that reach no tile: scan_in bits
# that drive nothing and scan_out bits driven by a tie cell. The flops are
# cut into one slice per chain from west to east. Each chain runs south
# through the west half of its slice and back north through the east half,
# so both ends lie near the scan pins on the north edge.

# Cells from a port back to the tie cell that drives it through buffers,
# or an empty list when a real driver is found.
proc constant_source {bterm} {
  set cells {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    lappend cells $driver
    set master_name [[$driver getMaster] getName]
    if {[string match TIE* $master_name]} {
      return $cells
    }
    if {![string match BUF* $master_name]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

set chain_inputs  {}
set chain_outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      dict set chain_inputs $index $bterm
    }
  } elseif {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
    set cells [constant_source $bterm]
    if {[llength $cells]} {
      dict set chain_outputs $index $cells
    }
  }
}
set chains [lsort -integer [dict keys $chain_inputs]]
if {$chains ne [lsort -integer [dict keys $chain_outputs]] || ![llength $chains]} {
  error "global_place: free scan inputs [lsort -integer [dict keys $chain_inputs]] do not match\
         free scan outputs [lsort -integer [dict keys $chain_outputs]]"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set si [$inst findITerm SI]
    if {[$si getNet] eq "NULL"} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
}
# Each chain takes one slice, by x, of the flops north of the drain strip
# and one slice of the flops in the strip. It runs south through the west
# half of its north slice, east through its strip slice and back north
# through the east half of its north slice. In trial D of run rel-3 the
# chains were slices of all flops together, and the eastern ones held only
# strip flops: the chain of scan_out[215] ended on a drain collector about
# 600 um from its pin on the north edge, and its func-mode output missed
# setup by 106.5 ps after the clock tree's repair.
set north_flops {}
set strip_flops {}
foreach flop $flops {
  if {[lindex $flop 2] < $strip_y1} {
    lappend strip_flops $flop
  } else {
    lappend north_flops $flop
  }
}
set north_flops [lsort -integer -index 1 $north_flops]
set strip_flops [lsort -integer -index 1 $strip_flops]
set chain_count [llength $chains]
set flop_count  [llength $flops]
set north_count [llength $north_flops]
set strip_count [llength $strip_flops]
set chain_limit [expr {($north_count + $chain_count - 1) / $chain_count +
                       ($strip_count + $chain_count - 1) / $chain_count}]
if {$chain_limit > 400} {
  error "global_place: $flop_count flops in $chain_count chains need up to $chain_limit a chain, over 400"
}

set report [open $::env(HOYA_SCT_BUILD)/reports/scan_chains.rpt w]
puts $report [format "%-14s %6s %6s %10s %10s %10s %10s" port flops north \
  "x min um" "x max um" "y in um" "y out um"]

set north_first 0
set strip_first 0
set remaining   $chain_count
foreach chain $chains {
  set north_length [expr {($north_count - $north_first + $remaining - 1) / $remaining}]
  set strip_length [expr {($strip_count - $strip_first + $remaining - 1) / $remaining}]
  set north [lrange $north_flops $north_first [expr {$north_first + $north_length - 1}]]
  set strip [lrange $strip_flops $strip_first [expr {$strip_first + $strip_length - 1}]]
  incr north_first $north_length
  incr strip_first $strip_length
  incr remaining -1
  set length [expr {$north_length + $strip_length}]

  set half  [expr {$north_length / 2}]
  set order [concat \
    [lsort -integer -decreasing -index 2 [lrange $north 0 [expr {$half - 1}]]] \
    $strip \
    [lsort -integer -increasing -index 2 [lrange $north $half end]]]

  # The order is a loop through both slices. It is cut between the two
  # neighbours that stand furthest north, so that both ends of the chain lie
  # as near the scan pins as its flops allow.
  set cut  0
  set best -1
  for {set i 0} {$i < $length} {incr i} {
    set y [expr {min([lindex $order $i 2], [lindex $order [expr {($i + 1) % $length}] 2])}]
    if {$y > $best} {
      set best $y
      set cut  $i
    }
  }
  set order [concat [lrange $order [expr {$cut + 1}] end] [lrange $order 0 $cut]]
  if {[llength $north]} {
    set x_range [list [lindex $north 0 1] [lindex $north end 1]]
  } else {
    set x_range [list [lindex $strip 0 1] [lindex $strip end 1]]
  }

  set input [dict get $chain_inputs $chain]
  set net   [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$input getName]]
    $input connect $net
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $qn connect $net
    }
  }

  # The tie cell and buffers that held the port low go once unused
  set output [$block findBTerm scan_out\[$chain\]]
  $output disconnect
  $output connect $net
  foreach cell [dict get $chain_outputs $chain] {
    set out_net ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        set out_net [$iterm getNet]
      }
    }
    if {$out_net ne "" && $out_net ne "NULL"} {
      if {[llength [$out_net getBTerms]] || [llength [$out_net getITerms]] > 1} {
        break
      }
      odb::dbNet_destroy $out_net
    }
    odb::dbInst_destroy $cell
  }

  puts $report [format "%-14s %6d %6d %10.2f %10.2f %10.2f %10.2f" [$output getName] $length \
    $north_length [ord::dbu_to_microns [lindex $x_range 0]] [ord::dbu_to_microns [lindex $x_range 1]] \
    [ord::dbu_to_microns [lindex $order 0 2]] [ord::dbu_to_microns [lindex $order end 2]]]
}
close $report
puts "global_place: $flop_count flops in $chain_count chains of at most $chain_limit"

# ============================================================================
# Pins and port buffers
# ============================================================================
# Pins are placed from the stitched chains before buffer_ports, which puts
# each buffer at its pin and so would hold the pin where the floorplan left
# it. buffer_ports skips scan_en, which is held by case analysis in the
# functional constraints, so it gets its buffer by name.

source [file dirname [info script]]/pins.tcl

buffer_ports
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_en_loads [llength [$scan_en_net getITerms]]
set scan_en_driver [lindex [$scan_en_net getITerms] 0]
if {$scan_en_loads != 1 || ![string match BUF* [[[$scan_en_driver getInst] getMaster] getName]]} {
  insert_buffer -net [$scan_en_net getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name scan_en_buffer -net_name scan_en_buffered
}

# ============================================================================
# Placement with pins
# ============================================================================

# The step bound of 1.0, below the default 1.05, keeps the regions from
# diverging (GPL-0307) once the timing-driven passes add buffers.
global_placement -timing_driven -density 0.60 -max_phi_coef 1.0

write_db $::env(HOYA_SCT_OUTPUT)

# ============================================================================
# clock_tree.tcl: top clock tree and timing repair at SS and FF
# ============================================================================

source [file dirname [info script]]/corners.tcl

set reports   $::env(HOYA_SCT_BUILD)/reports

read_db $::env(HOYA_SCT_INPUT)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

set block [ord::get_db_block]

# ============================================================================
# Macro clock pins
# ============================================================================
# The tree builder puts SRAMs and tiles on one macro tree with the clock
# gates. That tree spans the die, which left the tile pins at about 500 ps
# and clocked the SRAMs ahead of their registers. Both are taken off the
# clock here: the tiles get a tree of their own and the SRAMs join the
# register tree once it is built.

set rams  {}
set tiles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram7_* $master]} {
    lappend rams $inst
  } elseif {$master eq "sct_tile"} {
    lappend tiles $inst
  } else {
    continue
  }
  [$inst findITerm clk] disconnect
}
if {[llength $rams] != 8 || [llength $tiles] != 16} {
  error "clock_tree: found [llength $rams] SRAMs and [llength $tiles] tiles, expected 8 and 16"
}

# The SDC is read after the pins are free, so that the tree builder sees
# the clock without them.
read_sdc constraints/hoya_sct.func.sdc
unset_case_analysis [get_ports scan_en]

# ============================================================================
# Register tree
# ============================================================================

# LVT buffers, estimated on M5 as above. Automatic clustering with
# balanced gate levels gave the least skew among the top's own flops (146
# ps at SS, against 241 with the tile's fixed clusters). The tree's nets
# get no double spacing, since the global router spent round after round
# on a congested top taking that rule off its nets again (GRT-0273). The
# dummy loads are left out as in the tile, because with two corners loaded
# the builder finds no layout for them (CTS-0118).
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -apply_ndr none \
  -repair_clock_nets \
  -dont_use_dummy_load

# ============================================================================
# Tile tree
# ============================================================================
# A trunk runs east along the drain strip from the clock pin and north to
# the middle of the array, where an H-tree of two levels reaches the tile
# clock pins. Every tile sees the same wire length and buffer count. The
# buffers stand in the drain strip and the horizontal channels, and the
# wires cross the tiles above their M6 obstructions.

set clock_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc place_clock_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::clock_buffer_master $name]
  $inst setLocation [expr {$x - [$::clock_buffer_master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set tile_pins {}
foreach tile $tiles {
  lappend tile_pins [concat [pin_center [$tile findITerm clk]] $tile]
}
set columns [lsort -integer -unique [lmap pin $tile_pins {lindex $pin 0}]]
set rows    [lsort -integer -unique [lmap pin $tile_pins {lindex $pin 1}]]
if {[llength $columns] != 4 || [llength $rows] != 4} {
  error "clock_tree: tile clock pins are not on a 4 x 4 grid"
}

# Branch points lie midway between pin columns and rows, so each one falls
# in a horizontal channel.
set x_middle [expr {([lindex $columns 0] + [lindex $columns 3]) / 2}]
set x_west   [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set x_east   [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]
set y_middle [expr {([lindex $rows 1] + [lindex $rows 2]) / 2}]
set y_south  [expr {([lindex $rows 0] + [lindex $rows 1]) / 2}]
set y_north  [expr {([lindex $rows 2] + [lindex $rows 3]) / 2}]

# The trunk runs along the middle of the drain strip, 52.6 um below the
# first row's clock pins, with buffers about 95 um apart. The last one
# stands beside the south branch point.
set strip_y [expr {[lindex $rows 0] - [microns 52.6]}]
set start_x [microns 3.0]
set net [[$block findBTerm clk] getNet]
set net [place_clock_buffer clk_trunk_0 $start_x $strip_y $net]
foreach index {1 2} {
  set x [expr {$start_x + $index * ($x_middle - $start_x) / 3}]
  set net [place_clock_buffer clk_trunk_$index $x $strip_y $net]
}
set net [place_clock_buffer clk_trunk_3 $x_middle $strip_y $net]
set net [place_clock_buffer clk_trunk_4 [expr {$x_middle + [microns 3.0]}] $y_south $net]
set center [place_clock_buffer clk_tiles $x_middle $y_middle $net]

foreach {half y} [list south $y_south north $y_north] {
  set half_net [place_clock_buffer clk_tiles_$half $x_middle $y $center]
  foreach {side x} [list west $x_west east $x_east] {
    set leaf_net [place_clock_buffer clk_tiles_${half}_$side $x $y $half_net]
    foreach pin $tile_pins {
      lassign $pin pin_x pin_y tile
      if {($pin_x < $x_middle) == ($side eq "west") && ($pin_y < $y_middle) == ($half eq "south")} {
        [$tile findITerm clk] connect $leaf_net
      }
    }
  }
}

# ============================================================================
# SRAMs on the register tree
# ============================================================================
# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from
# the input net of the nearest register tree buffer with no clock gate
# ahead of it. Such a feed arrives early, and the balance below pads it to
# the registers' arrival. The buffers are found by walking from the clock
# port through buffers only, leaving out the tile tree.

proc ungated_tree_buffers {} {
  set buffers {}
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst getName] eq "clk_trunk_0"} {
        continue
      }
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        set output [$inst getFirstOutput]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $buffers
}

set tree_buffers [ungated_tree_buffers]
set ram_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach ram $rams {
  set clock_pin [$ram findITerm clk]
  lassign [pin_center $clock_pin] ram_x ram_y
  set best inf
  foreach tree_buffer $tree_buffers {
    lassign [pin_center [$tree_buffer findITerm A]] x y
    set distance [expr {abs($x - $ram_x) + abs($y - $ram_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $tree_buffer
    }
  }
  set name clkbuf_[string map {. _} [$ram getName]]
  set buffer [odb::dbInst_create $block $ram_buffer_master $name]
  $buffer setLocation $ram_x $ram_y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  puts [format "clock_tree: %s/clk fed beside %s, %.1f um away" [$ram getName] [$nearest getName] \
    [ord::dbu_to_microns $best]]
}

# ============================================================================
# Balance against the tiles
# ============================================================================
# The top's registers are aligned to the middle of the tile flops' range,
# the tile pin plus the midpoint of the view's clock tree path. Each clock
# gate, each ungated leaf buffer and each SRAM buffer that arrives early
# gets a chain of small buffers ahead of its clock input. Groups that are
# already late are left alone. This balances by padding, which the builder
# does as well, because the register tree cannot be rebuilt per group.

set ::clock_tree_built 1
read_sdc constraints/hoya_sct.func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# The arrivals are read from the timing graph, which is brought up to date
# first.
proc clock_arrival_ss {pin} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [picoseconds [dict get $arrival clk SS]]
}

# {input pin of the group's root: arrivals at SS} over the top's flops and
# the SRAMs. A flop belongs to the nearest clock gate above it, or else to
# its leaf buffer.
proc clock_groups {} {
  set groups {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set flop [sta::sta_to_db_inst [$pin instance]]
    set net [[$flop findITerm CLK] getNet]
    set root [[[$net getFirstOutput] getInst] findITerm A]
    while {[$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set root [$driver findITerm CLK]
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    dict lappend groups $root [picoseconds [dict get $corners SS]]
  }
  foreach ram $::rams {
    set buffer [[[$ram findITerm clk] getNet] getFirstOutput]
    set pin [get_pins -of_objects [get_cells [$ram getName]] -filter "name == clk"]
    dict lappend groups [[$buffer getInst] findITerm A] [clock_arrival_ss $pin]
  }
  return $groups
}

set tile_arrivals {}
foreach tile $tiles {
  lappend tile_arrivals [clock_arrival_ss [get_pins -of_objects [get_cells [$tile getName]] -filter "name == clk"]]
}
lassign [tile_insertion SS] inside_low inside_high
set target [expr {[tcl::mathop::+ {*}$tile_arrivals] / 16.0 + ($inside_low + $inside_high) / 2.0}]
puts [format "clock_tree: register target %.1f ps at SS" $target]

# A chain of count buffers ahead of a clock input, placed on the input
proc pad_clock_input {iterm count} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  lassign [pin_center $iterm] x y
  for {set index 0} {$index < $count} {incr index} {
    set name clkpad_[incr ::padded]
    set buffer [odb::dbInst_create $::block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    set net [odb::dbNet_create $::block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    set iterm [$buffer findITerm A]
  }
}

# The register tree's root is first delayed by the time that its latest
# group lacks, so that as much padding as possible lies on the path that
# every register shares. Hold checks between groups lose less to the
# derates there, which apply only where the clock paths part. Each group
# pass then fills the rest. The first rounds down, so that no group passes
# the target, and the second rounds the remainder to the nearest step.
set pad_step 18.0
set padded 0
set roots {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_trunk_0"} {
    lappend roots $iterm
  }
}
if {![llength $roots]} {
  error "clock_tree: the clock port drives no register tree root"
}
set earliest inf
set latest 0.0
dict for {root arrivals} [clock_groups] {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set earliest [expr {min($earliest, $mean)}]
  set latest [expr {max($latest, $mean)}]
}
puts [format "clock_tree: group means from %.1f to %.1f ps" $earliest $latest]
set root_count [expr {max(0, int(floor(($target - $latest) / $pad_step)))}]
puts "clock_tree: $root_count buffers at each of [llength $roots] register tree roots"
foreach root $roots {
  pad_clock_input $root $root_count
}
estimate_parasitics -placement

foreach pass {1 2} {
  dict for {root arrivals} [clock_groups] {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set count [expr {int(floor(($target - $mean) / $pad_step + ($pass == 1 ? 0.0 : 0.5)))}]
    pad_clock_input $root $count
  }
  estimate_parasitics -placement
}
puts "clock_tree: $padded padding buffers"

detailed_placement
estimate_parasitics -placement

# ============================================================================
# Constraints on the built tree
# ============================================================================

# Read again, so that the port budgets follow the tree's mean arrival
read_sdc constraints/hoya_sct.func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_stage_timing "clock tree, before repair"

# ============================================================================
# Timing repair
# ============================================================================

# Setup is repaired in functional mode. Hold is repaired with scan_en
# free, so that the shift paths get their buffers as well.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_case_analysis [get_ports scan_en]

# Most hold misses are on the scan chains, and with buffers alone the
# repair took 17,000 cells, which doubled the global route's demand. The
# platform's *xp* pattern also bars the HB delay cells, so they are freed
# for this repair only.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

detailed_placement
optimize_mirroring
check_placement -verbose

# Tree and repair buffers join the supply nets here.
global_connect

estimate_parasitics -placement
report_stage_timing "clock tree"

write_db $::env(HOYA_SCT_OUTPUT)

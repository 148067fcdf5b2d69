# ============================================================================
# clock_tree.tcl: top clock trunk, tile H-tree and register tree
# ============================================================================

source [file dirname [info script]]/corners.tcl

set reports   $::env(HOYA_SCT_BUILD)/reports

read_db $::env(HOYA_SCT_INPUT)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

set block [ord::get_db_block]

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A placed buffer of the given master, centred on x, that drives a new
# clock net
proc place_clock_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# ============================================================================
# Clock sinks
# ============================================================================
# Every sink leaves the port net. The tile pins get an H-tree of their own,
# the registers and clock gates a tree for each region of the top, and the
# SRAMs join those trees once they are built. Left on one net, the tree
# builder put SRAMs and tiles on one macro tree with the clock gates, which
# spanned the die and clocked the SRAMs ahead of their registers.

set rams      {}
set tiles     {}
set registers {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match fakeram7_* $master]} {
    lappend rams $inst
  } elseif {$master eq "sct_tile"} {
    lappend tiles $inst
  } else {
    lappend registers $iterm
  }
  $iterm disconnect
}
if {[llength $rams] != 8 || [llength $tiles] != 16} {
  error "clock_tree: found [llength $rams] SRAMs and [llength $tiles] tiles, expected 8 and 16"
}

read_sdc constraints/hoya_sct.func.sdc
unset_case_analysis [get_ports scan_en]

# The global router keeps a net on the clock layers only when it is marked
# as a clock and drives no clock pin. The port net came from synthesis as a
# signal net, and run rel-1 routed it 149 um on M2.
set port_net [[$block findBTerm clk] getNet]
$port_net setSigType CLOCK

# ============================================================================
# Trunk
# ============================================================================
# The first trunk buffer stands at the clock pin. The trunk then runs east
# along the middle of the drain strip, 52.6 um below the first row's clock
# pins, and north over tile column 1 to the distribution point in the
# middle channel. There it feeds the tile H-tree and the register regions,
# so that both share every trunk stage. BUFx12f gave earlier tile pins than
# BUFx16f or BUFx24 on these hops, because the wire sets the slew and the
# larger cells only add input load and internal delay.

set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

set tile_pins {}
foreach tile $tiles {
  lappend tile_pins [concat [pin_center [$tile findITerm clk]] $tile]
}
set columns [lsort -integer -unique [lmap pin $tile_pins {lindex $pin 0}]]
set rows    [lsort -integer -unique [lmap pin $tile_pins {lindex $pin 1}]]
if {[llength $columns] != 4 || [llength $rows] != 4} {
  error "clock_tree: tile clock pins are not on a 4 x 4 grid"
}

# Branch points lie midway between pin columns and rows, so that each one
# falls in a horizontal channel.
set x_middle [expr {([lindex $columns 0] + [lindex $columns 3]) / 2}]
set x_west   [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set x_east   [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]
set y_middle [expr {([lindex $rows 1] + [lindex $rows 2]) / 2}]
set y_south  [expr {([lindex $rows 0] + [lindex $rows 1]) / 2}]
set y_north  [expr {([lindex $rows 2] + [lindex $rows 3]) / 2}]

set strip_y [expr {[lindex $rows 0] - [microns 52.6]}]
lassign [pin_center [lindex [[$block findBTerm clk] getBPins] 0]] start_x start_y
set start_x [expr {max($start_x, [microns 1.0])}]
set trunk_nets [list $port_net]
foreach {name x y} [list \
    clk_trunk_0 $start_x                                  [microns 1.0] \
    clk_trunk_1 [expr {($start_x + $x_middle) / 2}]       $strip_y \
    clk_trunk_2 $x_middle                                 $strip_y \
    clk_trunk_3 [expr {$x_middle + [microns 3.0]}]        $y_south] {
  lappend trunk_nets [place_clock_buffer $name $trunk_master $x $y [lindex $trunk_nets end]]
}
set center_net [lindex $trunk_nets end]

# Double width and spacing on the trunk and every level of the tile tree,
# which the router keeps on M6 and M7 (routing_layers.tcl). The placement
# estimate below still takes M5's RC for them.
create_ndr -name clock_trunk -width {*2} -spacing {*2}

# ============================================================================
# Tile tree
# ============================================================================
# From the distribution point an H-tree of three levels reaches eight leaf
# buffers in the south and north channels, one under each pin column, and
# each leaf drives the tile clock pins above and below it. Every tile sees
# the same wire length and buffer count. The wires cross the tiles above
# their M6 obstructions.

set tiles_net [place_clock_buffer clk_tiles $trunk_master $x_middle $y_middle $center_net]
foreach {half y} [list south $y_south north $y_north] {
  set half_net [place_clock_buffer clk_tiles_$half $trunk_master $x_middle $y $tiles_net]
  foreach {side x leaf_columns} [list west $x_west [lrange $columns 0 1] east $x_east [lrange $columns 2 3]] {
    set side_net [place_clock_buffer clk_tiles_${half}_$side $trunk_master $x $y $half_net]
    foreach column $leaf_columns {
      set leaf_net [place_clock_buffer clk_tiles_${half}_${side}_[lsearch $columns $column] \
        $trunk_master $column $y $side_net]
      foreach pin $tile_pins {
        lassign $pin pin_x pin_y tile
        if {$pin_x == $column && abs($pin_y - $y) < $y_middle - $y_south} {
          [$tile findITerm clk] connect $leaf_net
        }
      }
    }
  }
}
foreach tile $tiles {
  if {[[$tile findITerm clk] getNet] eq "NULL"} {
    error "clock_tree: [$tile getName]/clk is on no leaf of the tile tree"
  }
}
# The port net takes no wide rule: the clock pin is one track wide, and
# a wide wire on it broke the kit's rectangle rule at the pin.
set wide_nets [lrange $trunk_nets 1 end]
foreach inst [$block getInsts] {
  if {[string match clk_tiles* [$inst getName]]} {
    lappend wide_nets [[$inst findITerm Y] getNet]
  }
}
foreach net $wide_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# ============================================================================
# Clock gate clones
# ============================================================================
# Clock gates whose registers spread over more than 75 um are cloned, one
# gate for each 50 um square that holds any of their registers. A single gate for a weight
# stage drove 512 registers from the west band to the last channel, and
# its subtree came out 200 ps deeper than a local gate's.

set square      [microns 50.0]
set clone_count 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [concat [pin_center $iterm] $iterm]
    }
  }
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$spread < 1.5 * $square} {
    continue
  }
  set squares {}
  foreach pin $pins {
    dict lappend squares "[expr {[lindex $pin 0] / $square}] [expr {[lindex $pin 1] / $square}]" $pin
  }
  set centers {}
  dict for {key members} $squares {
    set count [llength $members]
    if {$count >= 1} {
      lappend centers [list [expr {[tcl::mathop::+ {*}[lmap pin $members {lindex $pin 0}]] / $count}] \
                            [expr {[tcl::mathop::+ {*}[lmap pin $members {lindex $pin 1}]] / $count}]]
    }
  }
  if {[llength $centers] < 2} {
    continue
  }
  set parts {}
  foreach pin $pins {
    set best inf
    foreach center $centers {
      set distance [expr {abs([lindex $pin 0] - [lindex $center 0]) + abs([lindex $pin 1] - [lindex $center 1])}]
      if {$distance < $best} {
        set best $distance
        set nearest $center
      }
    }
    dict lappend parts $nearest [lindex $pin 2]
  }
  set index 0
  dict for {center members} $parts {
    lassign $center x y
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region_$index"]
      foreach pin_name {ENA SE} {
        [$clone findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_region_$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      $clone setSourceType TIMING
      lappend registers [$clone findITerm CLK]
      incr clone_count
    }
    incr index
  }
}
puts "clock_tree: $clone_count clock gate clones"

# ============================================================================
# Register tree
# ============================================================================
# The top's registers lie in three regions: the west band, the drain strip
# under the array and the channels inside the array. Each region gets a
# root at the centre of its clock pins, reached through one hop buffer,
# and the tree builder clocks each region from its root. One root for the
# whole die left the builder's branch points in the drain strip and its
# leaves 100 ps apart.

set array_west  [lindex $columns 0]
set array_south [tcl::mathfunc::min {*}[lmap tile $tiles {[$tile getBBox] yMin}]]
set regions {}
foreach iterm $registers {
  lassign [pin_center $iterm] x y
  if {$x < $array_west} {
    dict lappend regions band $iterm
  } elseif {$y < $array_south} {
    dict lappend regions strip $iterm
  } else {
    dict lappend regions array $iterm
  }
}

# The band taps the trunk after its first stage, halfway to its root. Fed
# from the distribution point, its path ran east and back west again, and
# its gated registers at the west edge came 100 ps after the latest tile
# flop, where no padding can reach them.
set band_tap [lindex $trunk_nets 2]
lassign [pin_center [[$block findInst clk_trunk_1] findITerm Y]] tap_x tap_y
set region_nets {}
foreach {region feed} [list band $band_tap strip $center_net array $center_net] {
  set members [dict get $regions $region]
  set count [llength $members]
  set x [expr {[tcl::mathop::+ {*}[lmap iterm $members {lindex [pin_center $iterm] 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap iterm $members {lindex [pin_center $iterm] 1}]] / $count}]
  switch $region {
    band {
      set hop_x [expr {($tap_x + $x) / 2}]
      set hop_y [expr {($tap_y + $y) / 2}]
    }
    strip {
      set hop_x [expr {$x_middle - [microns 3.0]}]
      set hop_y $y_south
    }
    array {
      set hop_x $x_middle
      set hop_y [expr {$y_middle + [microns 3.0]}]
    }
  }
  set hop_net [place_clock_buffer clk_${region}_hop $trunk_master $hop_x $hop_y $feed]
  assign_ndr -ndr clock_trunk -net [$hop_net getName]
  set region_net [place_clock_buffer clk_${region} $trunk_master $x $y $hop_net]
  foreach iterm $members {
    $iterm connect $region_net
  }
  dict set region_nets $region $region_net
  puts [format "clock_tree: %-5s %5d clock pins, root at %.1f %.1f um" $region $count \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# With -clk_nets, a net behind a clock gate gets a tree only if listed,
# and the trunk and tile tree are left as placed. The names are joined
# into one string, since a Tcl list would brace the escaped brackets.
set tree_nets [lmap net [dict values $region_nets] {$net getName}]
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
  }
}

# LVT buffers, estimated on M5 as above. The tree's nets get no double
# spacing, since the global router spent round after round on a congested
# top taking that rule off its nets again (GRT-0273). The dummy loads are
# left out as in the tile, because with two corners loaded the builder
# finds no layout for them (CTS-0118). The builder's latency balance
# looks for the clock at each region root, finds none there and warns
# once a sink (CTS-0179).
suppress_message CTS 179
clock_tree_synthesis \
  -clk_nets [join $tree_nets] \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -apply_ndr none \
  -repair_clock_nets \
  -distance_between_buffers 50 \
  -dont_use_dummy_load
unsuppress_message CTS 179

# ============================================================================
# SRAMs on the register tree
# ============================================================================
# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from
# the input net of the nearest register tree buffer with no clock gate
# ahead of it. The trim below brings it to the registers' arrival.
# An SRAM further than one hop from that buffer is reached by a chain of
# buffers that starts beside it, because a feed wire of up to 223 um on an
# upper level net of the tree slowed every register below that net
# (rel-4, 294 registers after 600 ps).

proc ungated_tree_buffers {roots} {
  set buffers {}
  set nets $roots
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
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

set tree_buffers [ungated_tree_buffers [dict values $region_nets]]
set ram_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ram_hop_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ram_hop_near [ord::microns_to_dbu 60]
set ram_hop [ord::microns_to_dbu 120]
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
  lassign [pin_center [$nearest findITerm A]] tree_x tree_y
  set name clkbuf_[string map {. _} [$ram getName]]
  set net [[$nearest findITerm A] getNet]
  set hops [expr {$best > $ram_hop_near ? int(ceil(double($best) / $ram_hop)) : 0}]
  for {set hop 0} {$hop < $hops} {incr hop} {
    set x [expr {$tree_x + ($ram_x - $tree_x) * $hop / $hops}]
    set y [expr {$tree_y + ($ram_y - $tree_y) * $hop / $hops}]
    set net [place_clock_buffer ${name}_hop$hop $ram_hop_master $x $y $net]
  }
  set net [place_clock_buffer $name $ram_buffer_master $ram_x $ram_y $net]
  $clock_pin connect $net
  puts [format "clock_tree: %s/clk fed beside %s, %.1f um away, %d hops" [$ram getName] [$nearest getName] \
    [ord::dbu_to_microns $best] $hops]
}

# ============================================================================
# Clock gate enables
# ============================================================================
# The clones share the enable net of their gate, which then spans the
# die, and its slew set the worst setup path of this stage. Repeaters go
# in once the tree is built, because before that the gated clock nets
# carry no clock and repair_design buffered them as data nets.

set ::clock_tree_built 1
read_sdc constraints/hoya_sct.func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# ============================================================================
# Balance against the tiles
# ============================================================================
# The top's registers are aligned to the middle of the tile flops' range,
# the tile pin plus the midpoint of the view's clock tree path. Each root
# that arrives early as a whole first gets BUFx12f stages ahead of it, the
# cell of the tile tree, so that it tracks the tiles across corners. Each
# clock gate, ungated leaf buffer or SRAM buffer that is still early then
# gets a chain of BUFx2 ahead of its clock input.

# Parasitics are estimated again and the timing graph updated before any
# arrival is read, since every step below changes the clock nets.
proc update_clock_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

proc clock_arrival_ss {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [picoseconds [dict get $arrival clk SS]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# {{root, head}: arrivals at SS} over the top's flops and the SRAMs, with
# the clock pins of each group in group_pins. A gated flop belongs to the
# nearest clock gate above it (head: the gate's clock input), an ungated
# flop to its own clock net (head: that net), and each SRAM is a group of
# its own (head: the input of its buffer). An ungated group is padded on
# its flops alone, because its leaf net can also clock gates.
proc clock_groups {} {
  update_clock_timing
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  foreach ram $::rams {
    set pin [get_pins -of_objects [get_cells [$ram getName]] -filter "name == clk"]
    dict set pins $pin [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
  }
  set groups {}
  set ::group_pins {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set head [list net $net]
    if {[[$iterm getInst] isBlock]} {
      set head [list pin [[[$net getFirstOutput] getInst] findITerm A]]
    }
    set driver ""
    while {[$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {[dict exists $::region_roots [$driver getName]]} {
        break
      }
      set gate [string match ICG* [[$driver getMaster] getName]]
      set top [$driver findITerm [expr {$gate ? "CLK" : "A"}]]
      if {$gate && [lindex $head 0] eq "net"} {
        set head [list pin $top]
      }
      set net [$top getNet]
    }
    if {$driver ne "" && [dict exists $::region_roots [$driver getName]]} {
      set key [list [$driver getName] {*}$head]
      dict lappend groups $key [picoseconds [dict get $corners SS]]
      dict lappend ::group_pins $key $iterm
    }
  }
  return $groups
}

# {root: {mean latest}} over the groups of each root
proc root_arrivals {groups} {
  set arrivals {}
  set lates {}
  dict for {key values} $groups {
    dict lappend arrivals [lindex $key 0] {*}$values
    dict lappend lates [lindex $key 0] [mean $values]
  }
  set result {}
  dict for {root values} $arrivals {
    dict set result $root [list [mean $values] [tcl::mathfunc::max {*}[dict get $lates $root]]]
  }
  return $result
}

proc report_roots {label groups} {
  dict for {root values} $groups {
    lappend arrivals([lindex $root 0]) {*}$values
  }
  foreach root [lsort [array names arrivals]] {
    set values $arrivals($root)
    puts [format "clock_tree: %-6s %-17s %5d pins, SS %6.1f to %6.1f ps, mean %6.1f ps" $label $root \
      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
  }
}

# A chain of count buffers of the master ahead of a clock input, placed on
# the input
proc pad_clock_input {iterm count master} {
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

# A group's clock pins split where two of them, in order of x, lie more
# than 30 um apart. In top-t25 two leaf nets of the drain strip each
# reached one flop 61 and 72 um east of the others, from a BUFx4f at the
# mean of all, and those flops read 106.1 ps of clock slew at TT.
proc group_parts {members} {
  set gap  [expr {round(30.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set parts {}
  set part {}
  set last {}
  foreach iterm [lsort -command {apply {{a b} {
      expr {[lindex [pin_center $a] 0] - [lindex [pin_center $b] 0]}}}} $members] {
    set x [lindex [pin_center $iterm] 0]
    if {$last ne "" && $x - $last > $gap} {
      lappend parts $part
      set part {}
    }
    lappend part $iterm
    set last $x
  }
  lappend parts $part
  return $parts
}

# Padding for a group: ahead of its head pin, or between its net and its
# own clock pins, one buffer and chain for each part of the group. A
# buffer that drives a group's flops is a BUFx4f, since a BUFx2 there drove
# up to 24 flops with 143 ps of slew at TT (run rel-1).
proc pad_clock_group {key count master} {
  lassign $key root kind head
  if {$kind eq "pin"} {
    pad_clock_input $head $count $master
    return
  }
  foreach members [group_parts [dict get $::group_pins $key]] {
    set x [expr {round([mean [lmap iterm $members {lindex [pin_center $iterm] 0}]])}]
    set y [expr {round([mean [lmap iterm $members {lindex [pin_center $iterm] 1}]])}]
    set name clkpad_[incr ::padded]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    set net [odb::dbNet_create $::block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $head
    [$buffer findITerm Y] connect $net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
    }
    if {$count > 1} {
      pad_clock_input [$buffer findITerm A] [expr {$count - 1}] $master
    }
  }
}

update_clock_timing
set tile_arrivals {}
foreach tile $tiles {
  lappend tile_arrivals [clock_arrival_ss [get_pins -of_objects [get_cells [$tile getName]] -filter "name == clk"]]
}
lassign [tile_insertion SS] inside_low inside_high
set target [expr {[mean $tile_arrivals] + ($inside_low + $inside_high) / 2.0}]
set latest [expr {[tcl::mathfunc::max {*}$tile_arrivals] + $inside_high}]
puts [format "clock_tree: register target %.1f ps, latest tile flop %.1f ps at SS" $target $latest]

set region_roots {}
dict for {region net} $region_nets {
  dict set region_roots [[[$net getFirstOutput] getInst] getName] $region
}

# Root stages
# One stage is put ahead of each early root and measured there, and the
# rest follow from that step. A root moves its mean up to the target at
# most, and never its latest group past the latest tile flop.
set padded 0
set stage_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set groups [clock_groups]
report_roots before $groups
set before [root_arrivals $groups]
set room {}
dict for {root values} $before {
  lassign $values root_mean root_late
  dict set room $root [expr {min($target - $root_mean, $latest - $root_late)}]
  if {[dict get $room $root] > 15.0} {
    pad_clock_input [[$block findInst $root] findITerm A] 1 $stage_master
  }
}
set after [root_arrivals [clock_groups]]
dict for {root values} $before {
  set early [dict get $room $root]
  if {$early <= 15.0} {
    continue
  }
  set step [expr {[lindex [dict get $after $root] 0] - [lindex $values 0]}]
  set count [expr {int(floor(($early - $step) / $step + 0.3))}]
  puts [format "clock_tree: %-17s %.1f ps early, stage of %.1f ps, %d more stages" $root $early $step $count]
  if {$count > 0} {
    pad_clock_input [[$block findInst $root] findITerm A] $count $stage_master
  }
}
set region_stages $padded

# Group trim
# BUFx2 steps of about 18 ps at SS. The first pass rounds down, so that no
# group passes the target, and the second rounds the rest to the nearest
# step. Groups after the latest tile flop are left as they are.
set trim_step   18.0
set trim_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set groups [clock_groups]
report_roots staged $groups
foreach pass {1 2} {
  dict for {key arrivals} $groups {
    set early [expr {min($target - [mean $arrivals], $latest - [tcl::mathfunc::max {*}$arrivals])}]
    set count [expr {int(floor($early / $trim_step + ($pass == 1 ? 0.0 : 0.5)))}]
    if {$count > 0} {
      pad_clock_group $key [expr {min($count, 12)}] $trim_master
    }
  }
  set groups [clock_groups]
}
report_roots after $groups
puts "clock_tree: [expr {$padded - $region_stages}] trim buffers, $region_stages root stages"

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
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal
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

# Routing rule of the tree
# The double width on M3 to M5 stands in, in the placement estimates
# above, for the wide wires that the tree is routed on. The router gets a
# rule on M6 and M7 alone, because the wide stubs down to the buffers' pins
# broke the rectangle-only rule of M3 to M5 in 168 places (run top-t6).
# The double width on M6 leaves rectangle-only markers at some bends of
# the tree (6 in top-t25, with 13 sign-off DRC markers on M6), but the
# tree at minimum width on M6 (run top-t27a) read 638.2 ps of insertion
# and 121.9 ps of skew at SS on the global route's estimate, against
# 601.7 ps and 101.5 ps in top-t25, and was not routed.
suppress_message ODB 1003
create_ndr -name clock_trunk_routed -width {M6:M7 *2} -spacing {M6:M7 *2}
unsuppress_message ODB 1003
set routed_rule [$block findNonDefaultRule clock_trunk_routed]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    $net setNonDefaultRule $routed_rule
  }
}

write_db $::env(HOYA_SCT_OUTPUT)

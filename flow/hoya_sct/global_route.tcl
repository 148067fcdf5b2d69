# ============================================================================
# global_route.tcl: top global route and repair on routed estimates
# ============================================================================

source [file dirname [info script]]/corners.tcl

set reports   $::env(HOYA_SCT_BUILD)/reports

read_db $::env(HOYA_SCT_INPUT)
set block [ord::get_db_block]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# ============================================================================
# Route
# ============================================================================

source [file dirname [info script]]/routing_layers.tcl

# The strips that the detailed route lays outside the tiles' west edges
# stand through this stage's routes too (strips.tcl): laid for the
# detailed route alone, they would take tracks on M3 and M5 that this
# stage had counted in the gcells along the edges.
source [file dirname [info script]]/strips.tcl
set edge_strips [create_edge_strips]
puts "global_route: [llength $edge_strips] strips on M3, M5 and M6 at the tiles' west edges"

# The clock layers hold the trunk, the tile tree and the hops to the
# register regions. The router holds every clock net that drives no
# register to the clock layers, and at each route it first marks every net
# of the timer's clock network as a clock (GRT-0019). The first route
# therefore runs before the constraints are read, when the timer knows no
# clock ('Found 0 clock nets') and the signal type set here holds.
#
# The register trees' inner nets up to 50 um long (half perimeter of their
# pins) are marked as signals for each route and as clocks again after
# it; the longer ones stay on M6 and M7 with the trunk. Runs that decided
# it, all from top-t12's clock tree database:
# - top-t12, constraints read first: every inner net on M6 and M7; the 132
#   gcells that the first route left over on M7 after 60 rounds were
#   strap columns in the band, each on the path of such a net.
# - top-t15, every inner net on the signal layers: no overflow after 40
#   rounds, but the latest top flip-flop's clock at 998.1 ps at SS against
#   563.0 ps after the tree, and 470.6 ps of skew: the region trees' long
#   nets on M2 and M3, at 36 to 46 ohm/um against 12 on M6 and M7.
# The platform's layer values give a net of 50 um on M3 about 7 ps of
# wire delay against about 3 on M6, and one of 100 um 28 against 10.
set register_tree_nets {}
set long_tree_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] eq "clk" ||
      [regexp {^clknet_clk_(trunk|tiles|band_hop|strip_hop|array_hop)} [$net getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set half_perimeter 0.0
  if {[llength $xs] > 1} {
    set half_perimeter [ord::dbu_to_microns [expr {
      [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  }
  if {$half_perimeter <= 50.0} {
    lappend register_tree_nets $net
  } else {
    incr long_tree_nets
  }
}
puts "global_route: [llength $register_tree_nets] register tree nets on the signal layers,\
      $long_tree_nets longer than 50 um on the clock layers"

proc mark_register_trees {type} {
  foreach net $::register_tree_nets {
    $net setSigType $type
  }
}

# ============================================================================
# Clock layer pins off the M7 strap columns
# ============================================================================
# The router routes in two dimensions first, with the capacity of every
# layer counted together, and assigns layers after. A net held to M6 and
# M7 whose pins share a column under an M7 strap therefore gets a vertical
# run there that no M7 track can take: top-t16's first route ended its 60
# rounds with 21 of its 28 gcells over on two such runs, under the band's
# VSS strap at x = 102.0 um (clkbuf_leaf_12 and clkbuf_leaf_13 of the
# band's tree) and the strip's at x = 296.4 um. Every cell with a pin on
# a clock net that the router holds to M6 and M7 (a clock net that is not
# a register tree net above and clocks no flip-flop or clock gate) and
# whose pin lies within a gcell (0.6 um) of an M7 strap is moved along
# its row to twice that distance, and the placement is legalized.
set strap_clearance [expr {round(0.6 * [$block getDbUnitsPerMicron])}]
proc m7_strap_spans {} {
  set m7 [[ord::get_db_tech] findLayer M7]
  set spans {}
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m7 && [$box getDY] > [$box getDX]} {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  # VDD and VSS straps side by side make one span.
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low - [lindex $merged end 1] < $::strap_clearance} {
      lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
      lappend merged $span
    }
  }
  return $merged
}

# The span whose clearance zone holds x, scaled by factor, or {}
proc strap_span_at {x spans factor} {
  set clearance [expr {$factor * $::strap_clearance}]
  foreach span $spans {
    if {$x >= [lindex $span 0] - $clearance && $x <= [lindex $span 1] + $clearance} {
      return $span
    }
  }
  return {}
}

proc clock_layer_pins {} {
  set register_tree [dict create]
  foreach net $::register_tree_nets {
    dict set register_tree $net 1
  }
  set pins {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $register_tree $net]} {
      continue
    }
    set clocks_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocks_register 1
        break
      }
    }
    if {!$clocks_register} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isBlock] && ![$inst isFixed]} {
          lappend pins $iterm
        }
      }
    }
  }
  return $pins
}

proc pins_in_strap_columns {pins spans} {
  set inside {}
  foreach iterm $pins {
    set box [$iterm getBBox]
    if {[llength [strap_span_at [expr {([$box xMin] + [$box xMax]) / 2}] $spans 1]]} {
      lappend inside $iterm
    }
  }
  return $inside
}

# The legalizer puts some cells back beside where they were (10 of 40 in a
# trial on top-t12's clock tree database), so those are moved again, each
# pass further; in that trial four passes made 52 moves and left no pin in
# a column.
set strap_spans [m7_strap_spans]
set clock_layer_pins [clock_layer_pins]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
foreach distance {2 3 4 6} {
  set inside [pins_in_strap_columns $clock_layer_pins $strap_spans]
  if {![llength $inside]} {
    break
  }
  foreach iterm $inside {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set span [strap_span_at $x $strap_spans 1]
    if {![llength $span]} {
      # moved already with another of its pins
      continue
    }
    set west [expr {[lindex $span 0] - $distance * $strap_clearance - $x}]
    set east [expr {[lindex $span 1] + $distance * $strap_clearance - $x}]
    set shift [expr {abs($west) < abs($east) ? $west : $east}]
    set sites [expr {(abs($shift) + $site - 1) / $site}]
    lassign [$inst getLocation] inst_x inst_y
    $inst setLocation [expr {$inst_x + ($shift < 0 ? -1 : 1) * $sites * $site}] $inst_y
    incr moved
  }
  detailed_placement
}
set left [pins_in_strap_columns $clock_layer_pins $strap_spans]
puts "global_route: [llength $strap_spans] M7 strap columns, [llength $clock_layer_pins] pins on nets\
      held to M6 and M7, $moved moves off the columns, [llength $left] pins left in them"
foreach iterm $left {
  puts "global_route:   left in a strap column: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The congestion reports of an earlier run are removed, since the router
# writes one only when overflow is left.
set congestion_reports [list $reports/5_1_congestion.rpt $reports/5_1_congestion_repair.rpt]
file delete {*}$congestion_reports

# Overflow left by a route is read from the router's usage and capacity
# of each gcell and layer, and listed in 5_1_overflow.rpt. A congested top
# diverged (159,000 after 10 rounds, 608,000 after 20, at up to 8 minutes
# a round), while the judgment route of top-j1 left 5 after 10 rounds that
# were short. The first route's rounds are capped at 60: top-t6 converged
# after 57, top-t11 (8b36628) went from 649 gcells over after 3 rounds to
# 501 after 12 and top-t12 ended its 60 with 163.
#
# Any gcell over stops the stage, with its database kept beside the output
# for the congestion map, since detailed routing starts only from a route
# without overflow. Top-t18 (commit 76eb74d, which let the first route
# leave ten gcells over by one wire) ended its first route without any
# after 46 rounds, the cells off the strap columns as above; top-t16's
# 60 rounds had left 28, 7 of them at the channel mouths by tile column 0.
set failed_db [file rootname $::env(HOYA_SCT_OUTPUT)]-failed.odb
set overflow_report $reports/5_1_overflow.rpt
set overflow_allowed 0

# {layer x y capacity usage} for each gcell and layer whose usage is over
# its capacity, in microns
proc overflow_gcells {} {
  set grid [$::block getGCellGrid]
  if {$grid eq "NULL"} {
    error "global_route: the database holds no gcell grid after the route"
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set over {}
  foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    for {set x 0} {$x < [llength $xs]} {incr x} {
      for {set y 0} {$y < [llength $ys]} {incr y} {
        set capacity [$grid getCapacity $layer $x $y]
        set usage [$grid getUsage $layer $x $y]
        if {$usage > $capacity} {
          lappend over [list $name [ord::dbu_to_microns [lindex $xs $x]] \
                          [ord::dbu_to_microns [lindex $ys $y]] $capacity $usage]
        }
      }
    }
  }
  return $over
}

proc write_overflow_report {label over} {
  set report [open $::overflow_report a]
  puts $report "$label: [llength $over] gcells over"
  foreach gcell $over {
    puts $report [format "  %-3s %9.3f %9.3f  capacity %4.1f  usage %4.1f" {*}$gcell]
  }
  close $report
}

# Every route of the stage goes through route_held. When its rip-up rounds
# leave overflow, the router takes the non-default rule off nets to make
# room (GRT-0273) and goes on: in run rel-3 it did so to the array
# region's hop net after 30 rounds. A clock net routed without its wide
# rule is not the tree that was built, so that also stops the stage, with
# the database kept. The router's messages are caught with tee.
proc route_held {label options} {
  mark_register_trees SIGNAL
  set failed [catch {tee -variable ::route_messages "global_route -allow_congestion $options"} message]
  mark_register_trees CLOCK
  set dropped {}
  foreach {line net} [regexp -all -inline {GRT-0273\][^\n]*net: *(\S+)} $::route_messages] {
    lappend dropped $net
  }
  if {$failed || [llength $dropped]} {
    write_db $::failed_db
  }
  if {[llength $dropped]} {
    error "global_route: the router took the non-default rule off [llength $dropped] nets:\
           [join $dropped {, }]"
  }
  if {$failed} {
    error "global_route: $message"
  }
  set over [overflow_gcells]
  write_overflow_report $label $over
  set excess 0
  foreach gcell $over {
    set excess [expr {max($excess, [lindex $gcell 4] - [lindex $gcell 3])}]
  }
  puts "global_route: $label: [llength $over] gcells over, by at most $excess"
  if {[llength $over] > $::overflow_allowed} {
    write_db $::failed_db
    error "global_route: $label left [llength $over] gcells over, by up to $excess wires; see\
           $::overflow_report"
  }
}

file delete $overflow_report
route_held "first route" "-congestion_iterations 60 -congestion_report_file [lindex $congestion_reports 0] -verbose"
if {![regexp {GRT-0019\] Found 0 clock nets} $::route_messages]} {
  error "global_route: the first route saw clock nets in the timer"
}

read_sdc constraints/hoya_sct.func.sdc
unset_case_analysis [get_ports scan_en]

estimate_parasitics -global_routing
report_stage_timing "global route, before repair"

# ============================================================================
# Repair on routed estimates
# ============================================================================

global_route -start_incremental

# Slew and capacitance keep a fifth in hand, as in the tile, where the
# routed estimate passed a scan enable leaf that read 375 ps of slew once
# extracted.
# Buffers stay in: removing one in rel-1 left a net of 530 um with 497 ps
# of slew at sign-off.
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]

# ============================================================================
# Route the changes
# ============================================================================
# The repair, the delay cells and their legalization fall inside one
# incremental window, opened after the first route, so only the nets that
# they changed are routed again. A full second route from the start, as in
# run top-t5, overflowed in 454 gcells at the ends of tile column 0 (410 on
# M7), where the first route had needed 57 rounds to converge. The
# incremental route of the same database left none (run top-t6).

detailed_placement
route_held "route after the repair" "-end_incremental -congestion_report_file [lindex $congestion_reports 1]"
estimate_parasitics -global_routing

# Slew on the final routes
# Rerouted nets can detour where the first route had not, and rel-1 left
# 251 pins over the slew limit at SS, most on nets that run round a tile.
# They are repaired on the new routes, with a third in hand, and only the
# changed nets are routed again.
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20
detailed_placement
route_held "route after the slew repair" "-end_incremental -congestion_report_file [lindex $congestion_reports 1]"
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

# ============================================================================
# Hold
# ============================================================================
# Delay cells go in after the last slew repair, each pass read on the
# routes of the one before: one pass of hold_cells.tcl in an incremental
# window, the cells legalized and their nets routed before the next read.
source [file dirname [info script]]/hold_cells.tcl
set hold_margin 40.0
set hold_passes 1
# The misses of a pass are read once, on the routes. While the cells go
# in, each new net takes the placement's estimate: with the global route's
# parasitics in force, every insert_buffer routed its changed nets again
# through the whole grid (FastRouteCore::run under updateDirtyRoutes, seen
# by a backtrace of top-t18), and the first window had placed about 250
# cells in an hour when top-t18 was stopped. The window's route and the
# estimate after it then time every new net on its route. The switch to
# the placement's estimate is made inside the pass, after its read: in
# top-t25 it came before, so the misses were read on placement estimates,
# and the second window found no endpoint below the margin although the
# routes left wgt_data[6] at +0.2 ps at FF.
set hold_insert_parasitics placement
for {set window 1} {$window <= 4} {incr window} {
  global_route -start_incremental
  set added [insert_delay_cells hold_grt]
  detailed_placement
  route_held "route after hold window $window" "-end_incremental -congestion_report_file [lindex $congestion_reports 1]"
  estimate_parasitics -global_routing
  puts "global_route: hold window $window: $added delay cells"
  if {$added == 0} {
    break
  }
}
puts "global_route: $hold_cell_count delay cells for hold"
report_check_types -max_slew -max_capacitance -violators


check_placement -verbose
global_connect

# ============================================================================
# Antennas
# ============================================================================

# The ASAP7 technology LEF has no antenna rules and the library no diode,
# so this check finds nothing and no repair can run. It stays so that a
# violation would stop the flow.
set antenna_nets [check_antennas -report_file $reports/5_1_antenna.rpt]
if {$antenna_nets} {
  error "global_route: $antenna_nets nets break the antenna rules"
}

report_stage_timing "global route"

destroy_edge_strips $edge_strips
write_db $::env(HOYA_SCT_OUTPUT)

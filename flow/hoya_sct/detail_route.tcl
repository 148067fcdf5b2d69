# ============================================================================
# detail_route.tcl: top detailed route on M2 to M7
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set reports  $::env(HOYA_SCT_BUILD)/reports

read_db $::env(HOYA_SCT_INPUT)
set block [ord::get_db_block]

# ============================================================================
# Guides of the trunk and the tile tree
# ============================================================================
# In the global route of all nets, the router's two-dimensional stage
# counts every layer's capacity of a gcell edge together, so a tree net
# held to M6 and M7 is negotiated off its straight path where the signals
# fill M2 and M4, though M6 is free there. In run top-t19 the south-west
# branch of the tile tree (clknet_clk_tiles_south_west, 93 um between its
# pins) took 314 um, down to the drain strip and back, and the south half
# of the root net went 90 um on M5: once extracted, tiles 0 and 4 were
# clocked at 539 and 551 ps and the other south tiles at 444 to 479 ps,
# against 415 to 421 ps for the eight north tiles, whose legs were
# straight. These nets are therefore routed again here, alone, on M6 and
# M7, and their guides replace the global route's; the other nets' guides
# stay as they are (checked on top-t19's database: 513,142 of them before
# and after). The leaf nets to the tile pins, which run on the signal
# layers, and the register trees keep their guides.
source [file dirname [info script]]/routing_layers.tcl
proc tile_tree_net {net} {
  if {![regexp {^clknet_clk_(trunk|tiles|band_hop|strip_hop|array_hop)} [$net getName]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster sct_tile]} {
      return 0
    }
  }
  return 1
}
set tile_tree {}
foreach net [$block getNets] {
  if {[tile_tree_net $net]} {
    dict set tile_tree [$net getName] $net
  }
}
# Repair buffers inside the trunk: a net whose driver's input net is a tree
# net and whose loads are all tree buffers' inputs joins the tree.
set grown 1
while {$grown} {
  set grown 0
  foreach net [$block getNets] {
    if {[dict exists $tile_tree [$net getName]] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" ||
        ![dict exists $tile_tree [[$input getNet] getName]]} {
      continue
    }
    set loads_in_tree 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL" ||
          ![tile_tree_net [$output getNet]]} {
        set loads_in_tree 0
      }
    }
    if {$loads_in_tree} {
      dict set tile_tree [$net getName] $net
      set grown 1
    }
  }
}
# Guides of the nets outside the tree
proc other_guides {tile_tree} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $tile_tree [$net getName]]} {
      incr count [llength [$net getGuides]]
    }
  }
  return $count
}
set guides_before [other_guides $tile_tree]
set_nets_to_route [dict keys $tile_tree]
global_route -allow_congestion
set guides_after [other_guides $tile_tree]
if {$guides_before != $guides_after} {
  error "detail_route: the tree's own route changed other nets' guides\
         ($guides_before before, $guides_after after)"
}
puts "detail_route: [dict size $tile_tree] trunk and tile tree nets routed alone,\
      $guides_after other guides kept"

# ============================================================================
# Strips at the tiles' west edges
# ============================================================================
# Top-t25 left 8 of its 14 markers at the tiles' west edges without the
# strips: vias and pads on M5 and M6 of nets reaching the tile pins at or
# over the edge, and net53, whose run along the west edge of tile column 2
# went 0.42 um into tile 14 on M4 and up to M6 there (strips.tcl).
source [file dirname [info script]]/strips.tcl
set edge_strips [create_edge_strips]
puts "detail_route: [llength $edge_strips] strips on M3, M5 and M6 at the tiles' west edges"

# ============================================================================
# Route
# ============================================================================

source [file dirname [info script]]/route.tcl

set drc_report $reports/5_2_route_drc.rpt
set markers [route_detailed $drc_report]
puts "detail_route: $markers router markers"
report_markers detail_route "route" [read_markers $drc_report]

destroy_edge_strips $edge_strips

# Wire length by layer of the trunk and the tile tree, whose nets must keep
# to M6 and M7 between their pins
set tree_nets {}
foreach net [$block getNets] {
  if {[regexp {^clknet_clk_(trunk|tiles|band_hop|strip_hop|array_hop)} [$net getName]] || [$net getName] eq "clk"} {
    lappend tree_nets [$net getName]
  }
}
report_wire_length -net [join $tree_nets] -detailed_route -verbose

# The ASAP7 technology LEF has no antenna rules and the library no diode,
# so this check finds nothing and no repair can run, as in the tile. It
# stays so that a violation would stop the flow.
set antenna_nets [check_antennas -report_file $reports/5_2_antenna.rpt]
puts "detail_route: $antenna_nets antenna nets"

if {$antenna_nets} {
  write_db [file rootname $::env(HOYA_SCT_OUTPUT)]-failed.odb
  error "detail_route: $antenna_nets antenna nets"
}

# Markers left by the router do not stop the flow, so that the routed top
# reaches sign-off, whose routing check fails on each of them.
if {$markers} {
  puts "detail_route: WARNING $markers router markers left, see $drc_report"
}

write_db $::env(HOYA_SCT_OUTPUT)

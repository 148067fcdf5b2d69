# ============================================================================
# clock_tree.tcl: tile clock tree and timing repair at SS and FF
# ============================================================================

source flow/sct_tile/corners.tcl

read_db build/sct_tile/3_5_clone.odb
read_two_corners
source $::platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
read_sdc $::tile_sdc
set_dont_use $::dont_use_cells

# ============================================================================
# Clock gates
# ============================================================================

# Each gate drives the root buffer of a tree of 128 or 256 flops. ICGx3 in
# place of the synthesized ICGx1 takes about 9 ps off those branches.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster $gate_master
  }
}

# ============================================================================
# Tree
# ============================================================================

# LVT buffers only. The tree is estimated on M5 (19 ohm/um), on which it is
# routed, and not at the platform's averaged 51 ohm/um.
#
# Insertion is set by the gated branches, and large clusters with 100 um
# between buffers leave out one level below each gate.
#
# With two corners loaded the builder finds no layout for its dummy loads
# (CTS-0118), so it balances without them.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 25 \
  -distance_between_buffers 100 \
  -branching_point_buffers_distance 100 \
  -repair_clock_nets \
  -dont_use_dummy_load

# The builder drives the 18 gates through three buffer levels, and pads the
# ungated register tree with delay buffers to match. One root buffer
# reaches every leaf buffer of the gates, so their middle level goes, and
# one delay buffer with it. This takes 15 ps off every flop.
set middle [get_cells clkbuf_1_*__f_clk]
set delay [get_cells delaybuf_1_clk]
if {[llength $middle] != 2 || [llength $delay] != 1} {
  error "clock_tree: expected two middle gate-tree buffers and a second delay buffer"
}
remove_buffers {*}[lmap cell [concat $middle $delay] {get_full_name $cell}]

detailed_placement
estimate_parasitics -placement

# ============================================================================
# Constraints on the built tree
# ============================================================================

# Read again, so that the port budgets follow the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::tile_sdc
free_scan_enable
estimate_parasitics -placement
report_stage_timing "clock tree, before repair"

# ============================================================================
# Timing repair
# ============================================================================

# Hold keeps 10 ps in hand, because hold inside a block reads 4 to 6 ps
# worse when the macro is timed flat. Most hold buffers go on the scan
# chains, whose neighbours often sit behind different clock gates.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 40

detailed_placement
optimize_mirroring
check_placement -verbose

# Tree and repair buffers join the supply nets here.
global_connect

estimate_parasitics -placement
report_stage_timing "clock tree"

write_db build/sct_tile/4_1_cts.odb

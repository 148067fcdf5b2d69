# ============================================================================
# floorplan.tcl: square tile outline, rows, tracks and taps
# ============================================================================

source flow/common/session.tcl

read_db build/sct_tile/2_1_scan.odb

# ============================================================================
# Outline
# ============================================================================

# The core is sized from the cells of the scan netlist, so that the
# starting utilization holds with the SDFH area included.
set cell_area   [instance_area]
set utilization 0.58
set row_height  0.27
set margin      1.08
set core_side   [expr {ceil(sqrt($cell_area / $utilization) / $row_height) * $row_height}]
set die_side    [expr {$core_side + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, core %.2f um square, die %.2f um square" \
  $cell_area $core_side $die_side]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]

source $::platform_dir/openRoad/make_tracks.tcl

# ============================================================================
# Taps
# ============================================================================

# A 25 um checkerboard of taps leaves every cell within 25 um of a tap in
# its own row, inside the 30 um latch-up distance.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L

write_db build/sct_tile/2_2_floorplan.odb

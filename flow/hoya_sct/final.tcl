# ============================================================================
# final.tcl: top fill, final database, views, parasitics and timing
# ============================================================================

source [file dirname [info script]]/corners.tcl

set build     $::env(HOYA_SCT_BUILD)

read_db $::env(HOYA_SCT_INPUT)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops any power
# analysis on the top's grid (PSM-0021). They take the extraction rules'
# sheet values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set ::clock_tree_built 1
read_sdc constraints/hoya_sct.func.sdc
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================

# Every row is filled, so that the wells and rails run unbroken. The
# placer wants fillers of both flavors in the database.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
check_placement -verbose
global_connect

# ============================================================================
# Names
# ============================================================================
# A Verilog module holds its nets and instances in one namespace. The
# placement stage names each tile input driver and its output net alike
# (tile_in_<tile>_<n>), and the sign-off run's netlist reader stopped on
# the first of them ("Failed to detect width for identifier", run top-t19).
# Such a net takes the suffix _net before any view is written.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from the instances of the same name"

# ============================================================================
# Views
# ============================================================================

write_db $::env(HOYA_SCT_OUTPUT)
write_def $build/6_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fillers] $build/6_final.v

# ============================================================================
# Parasitics and timing
# ============================================================================

# Extraction drops the router's patches, so it follows the writes. The
# parasitics are read back for each corner, because the extractor's own
# annotation left the tile's clock insertion 40 ps short at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner SS $build/6_final.spef
read_spef -corner FF $build/6_final.spef

report_stage_timing "final"

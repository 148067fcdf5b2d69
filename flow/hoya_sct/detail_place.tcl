# ============================================================================
# detail_place.tcl: legal placement and placed reports of the top
# ============================================================================

source [file dirname [info script]]/load.tcl

set reports $::env(HOYA_SCT_BUILD)/reports

# ============================================================================
# Legalization
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ============================================================================
# Timing at SS
# ============================================================================
# Path groups are made here for the report only, so the constraints carry
# no grouping. The report is in functional mode, with scan_en held low.

estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]

set registers [all_registers]
group_path -name in2reg  -from [all_inputs] -to $registers
group_path -name reg2out -from $registers -to [all_outputs]
group_path -name in2out  -from [all_inputs] -to [all_outputs]
group_path -name reg2reg -from $registers -to $registers

report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} \
  -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

set summary [open $reports/place_summary.rpt w]
puts $summary [format "%-28s %10.1f ps" "setup WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-28s %10.1f ps" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-28s %10.1f ps" "hold WNS" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach group {reg2reg in2reg reg2out in2out} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group $group]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    puts $summary [format "%-28s %10.1f ps  %s" "worst $group" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}

# ============================================================================
# Area and cells
# ============================================================================

set core_area  [expr {[[$block getCoreArea] dx] * 1.0 * [[$block getCoreArea] dy] / $dbu / $dbu}]
set cell_area  0.0
set macro_area 0.0
set cells      0
set flops      0
set buffers    0
set taps       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * 1.0 * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    incr taps
  } else {
    incr cells
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDFH* $name]} {
    incr flops
  } elseif {[regexp {^(BUF|HB)} $name]} {
    incr buffers
  }
}
set free_area [expr {$core_area - $macro_area}]
puts $summary [format "%-28s %10.1f um2" "core area" $core_area]
puts $summary [format "%-28s %10.1f um2" "macro area" $macro_area]
puts $summary [format "%-28s %10.1f um2" "standard-cell area" $cell_area]
puts $summary [format "%-28s %10.1f %%" "utilization, all" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-28s %10.1f %%" "utilization, free area" [expr {100.0 * $cell_area / $free_area}]]
puts $summary [format "%-28s %10d" "cells without taps" $cells]
puts $summary [format "%-28s %10d" "tap cells" $taps]
puts $summary [format "%-28s %10d" "scan flops" $flops]
puts $summary [format "%-28s %10d" "buffers" $buffers]
report_cell_usage -file $reports/place_cells.rpt

# ============================================================================
# Power grid
# ============================================================================

foreach net {VDD VSS} {
  check_power_grid -net $net
}
close $summary

write_db $::env(HOYA_SCT_OUTPUT)

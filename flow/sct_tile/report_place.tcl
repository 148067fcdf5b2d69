# ============================================================================
# report_place.tcl: placed tile, timing at SS and floorplan checks
# ============================================================================

source flow/common/session.tcl
source flow/common/stages.tcl
source flow/common/placement_checks.tcl

open_stage build/sct_tile/3_4_place.odb constraints/sct_tile.func.sdc
estimate_parasitics -placement

# ============================================================================
# Floorplan and scan
# ============================================================================

report_cell_mix
set far [report_tap_distance 30]
set broken [trace_scan_chains scan_in scan_out 400]
set unpowered [count_unpowered_cells]

# ============================================================================
# Constraints
# ============================================================================

# Unconstrained endpoints, unclocked registers and loops stop the flow.
tee -variable setup_issues -quiet {check_setup -verbose}
set unconstrained [expr {[string trim $setup_issues] ne ""}]
puts "check_setup: [expr {$unconstrained ? $setup_issues : {clean}}]"

# ============================================================================
# Setup and hold, ideal clock
# ============================================================================

group_path -name inputs   -from [all_inputs]
group_path -name outputs  -to [all_outputs]
group_path -name internal -from [all_registers] -to [all_registers]

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

foreach group {inputs outputs internal} {
  puts "\n==== Worst setup path, $group"
  report_checks -path_delay max -path_group $group -fields {slew cap fanout} -digits 1
}

puts "\n==== Worst setup endpoints"
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 1

# ============================================================================
# Worst slack by register
# ============================================================================

# Registers are grouped by name with bit and generate indices removed, which
# gives one line per pipeline register of the RTL.
set worst [register_slacks]
puts "\n==== Worst setup slack by register (ps)"
foreach entry [lsort -real -index 1 [lmap {register figures} $worst {list $register {*}$figures}]] {
  lassign $entry register slack count
  puts [format "  %-44s %5d %8.1f" $register $count $slack]
}

if {$far || $broken || $unpowered || $unconstrained} {
  error "report_place: $far cells beyond the tap distance, $broken faulty chains,\
    $unpowered cells without supply, check_setup [expr {$unconstrained ? {not clean} : {clean}}]"
}

# ============================================================================
# scan_stitch.tcl: scan chains stitched by placed location
# ============================================================================

source flow/common/scan.tcl

read_db build/sct_tile/3_1_global.odb

set chains [llength [lsearch -all -glob [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}] {scan_in\[*}]]
set lengths [stitch_scan_chains scan_in scan_out $chains 400]
foreach {chain length} $lengths {
  puts "scan_stitch: chain $chain holds $length flip-flops"
}

write_db build/sct_tile/3_2_chains.odb

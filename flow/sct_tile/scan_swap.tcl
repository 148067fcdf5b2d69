# ============================================================================
# scan_swap.tcl: tile flip-flops replaced by scan flip-flops
# ============================================================================

source flow/common/scan.tcl

read_db build/sct_tile/1_synth.odb

set swapped [swap_scan_flops scan_en]
puts "scan_swap: $swapped flip-flops now SDFH, SE on scan_en"

write_db build/sct_tile/2_1_scan.odb

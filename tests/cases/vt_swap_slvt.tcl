# ============================================================================
# vt_swap_slvt.tcl: deliberate test fault, tile logic swapped to SLVT
# ============================================================================
# Every LVT cell of the tile that has an SLVT twin takes the twin, so the
# Vt mix check must fail on the SLVT share. FAULT_DB and FAULT_OUT may name
# another database.

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

read_db [setting FAULT_DB build/sct_tile/6_final.odb]

set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
if {!$swapped} {
  error "vt_swap_slvt: no cell has an SLVT twin in the database"
}
puts "vt_swap_slvt: $swapped cells swapped to SLVT"

write_db [setting FAULT_OUT build/sct_tile/6_final.odb]

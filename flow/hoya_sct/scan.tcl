# ============================================================================
# scan.tcl: scan flop swap of the top
# ============================================================================

source [file dirname [info script]]/load.tcl

# ============================================================================
# Swap
# ============================================================================
# Every DFFHQN becomes the SDFH of the same drive and flavor, whose QN has
# the same polarity when SE is low. SE joins scan_en now. SI stays open
# until the chains are stitched by location after global placement.

set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set unswappable {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(SL|L|R)$} $master_name -> drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
      lappend unswappable "[$inst getName] ($master_name)"
    }
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

if {[llength $unswappable]} {
  error "scan: [llength $unswappable] sequential cells have no scan twin: [lrange $unswappable 0 9]"
}
puts "scan: $swapped flops swapped for SDFH"

global_connect
write_db $::env(HOYA_SCT_OUTPUT)

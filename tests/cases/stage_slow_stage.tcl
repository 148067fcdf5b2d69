# ============================================================================
# stage_slow_stage.tcl: deliberate test fault, one tile stage slowed
# ============================================================================
# Every gate in the fan-in of one stage's registers is swapped to the
# weakest drive of its kind, so the stage-balance check must fail on the
# spread. FAULT_DB, FAULT_OUT and FAULT_REGISTERS (a regular expression on
# the register names) may name another database or stage.

source scripts/sta_common.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

read_db [setting FAULT_DB build/sct_tile/6_final.odb]
::check::read_kit_liberty SS {LVT SLVT} [setting FAULT_WORK build/faults]/liberty

# Registers at the end of the stage, the first multiply stage by default
set pattern [setting FAULT_REGISTERS {^g_dot\[[0-9]+\]\.u_dot\.half_(low|high)_q\[}]
set ends {}
foreach pin [all_registers -data_pins] {
  if {[regexp $pattern [get_full_name $pin]] && [string match */D [get_full_name $pin]]} {
    lappend ends $pin
  }
}
if {![llength $ends]} {
  error "no register matches $pattern"
}

# Weakest drive of each kind: the same function, flavor and pins, least area
set db [ord::get_db]
set weakest {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {![regexp {^(.+?)x[0-9p]+[a-z]*_ASAP7_75t_([A-Z]+)$} [$master getName] -> kind flavor]} {
      continue
    }
    set pins [lsort [lmap pin [$master getMTerms] {$pin getName}]]
    set key [list $kind $flavor $pins]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {![dict exists $weakest $key] || $area < [lindex [dict get $weakest $key] 1]} {
      dict set weakest $key [list $master $area]
    }
  }
}

set swapped 0
foreach cell [get_fanin -to $ends -flat -only_cells -trace_arcs timing] {
  set inst [sta::sta_to_db_inst $cell]
  set name [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG)} $name] || ![regexp {^(.+?)x[0-9p]+[a-z]*_ASAP7_75t_([A-Z]+)$} $name -> kind flavor]} {
    continue
  }
  set key [list $kind $flavor [lsort [lmap pin [[$inst getMaster] getMTerms] {$pin getName}]]]
  set master [lindex [dict get $weakest $key] 0]
  if {$master ne [$inst getMaster]} {
    $inst swapMaster $master
    incr swapped
  }
}
puts "stage_slow_stage: $swapped gates before [llength $ends] registers swapped to their weakest drive"

write_db [setting FAULT_OUT build/sct_tile/6_final.odb]

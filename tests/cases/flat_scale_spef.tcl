# ============================================================================
# flat_scale_spef.tcl: deliberate test fault, tile parasitics scaled up
# ============================================================================
# The resistance and capacitance units of the tile's SS parasitics are
# multiplied, so every tile wire is slower and the flat timing check must
# fail on setup at SS. FAULT_SPEF, FAULT_SCALE and FAULT_OUT may name
# another file or factor.

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set spef  [setting FAULT_SPEF build/signoff/sct_tile/parasitics/SS.spef]
set scale [setting FAULT_SCALE 4]

set handle [open $spef]
set text [read $handle]
close $handle

foreach unit {R_UNIT C_UNIT} {
  if {![regexp -line "^\\*$unit (\\S+) (\\S+)$" $text line value name]} {
    error "flat_scale_spef: $spef has no $unit line"
  }
  set text [string map [list $line "*$unit [expr {$value * $scale}] $name"] $text]
}

set handle [open [setting FAULT_OUT $spef] w]
puts -nonewline $handle $text
close $handle
puts "flat_scale_spef: resistance and capacitance of $spef scaled by $scale"

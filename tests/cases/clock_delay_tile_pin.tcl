# ============================================================================
# clock_delay_tile_pin.tcl: deliberate test fault, a tile clock pin delayed
# ============================================================================
# A chain of buffers is put in front of the clock pin of the far tile in
# the top's final netlist, so the flat clock check must fail on skew. The
# parasitics are left as extracted, so the new nets have none.
# FAULT_NETLIST, FAULT_INSTANCE, FAULT_PIN and FAULT_OUT may name another
# netlist, instance or pin.

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set netlist  [setting FAULT_NETLIST build/signoff/hoya_sct/layout/final.v]
set instance [setting FAULT_INSTANCE {tile[15].u_tile}]
set pin      [setting FAULT_PIN clk]
set stages   24
set buffer   BUFx2_ASAP7_75t_L

set handle [open $netlist]
set text [read $handle]
close $handle

# The instance statement, with its name escaped or plain
set quoted [regsub -all {[\[\].\\$^*+?(){}|]} $instance {\\&}]
if {![regexp -indices -line "^\\s*\\S+\\s+\\\\?$quoted\\s+\\(" $text start]} {
  error "clock_delay_tile_pin: no instance $instance in $netlist"
}
set head  [lindex $start 0]
set tail  [string first ");" $text $head]
set statement [string range $text $head [expr {$tail + 1}]]
if {![regexp -indices "\\.$pin\\((\[^()\]*)\\)" $statement whole net]} {
  error "clock_delay_tile_pin: $instance has no pin $pin"
}
set driver [string trim [string range $statement {*}$net]]

set chain ""
set previous $driver
for {set stage 1} {$stage <= $stages} {incr stage} {
  append chain "  wire fault_clock_delay_$stage;\n"
  append chain "  $buffer fault_clock_delay_buffer_$stage (.A($previous ), .Y(fault_clock_delay_$stage));\n"
  set previous fault_clock_delay_$stage
}
set statement [string replace $statement {*}$whole ".$pin\($previous\)"]
set text [string cat [string range $text 0 [expr {$head - 1}]] $chain $statement [string range $text [expr {$tail + 2}] end]]

set handle [open [setting FAULT_OUT $netlist] w]
puts -nonewline $handle $text
close $handle
puts "clock_delay_tile_pin: $stages buffers in front of $instance/$pin, driven from $driver"

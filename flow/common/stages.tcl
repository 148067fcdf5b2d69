# ============================================================================
# stages.tcl: tile pipeline stages and setup slack by register
# ============================================================================

# Multiply-to-accumulate stages of the RTL, by register name
set ::mac_stages {
  2 {g_dot.u_dot.half_low_q g_dot.u_dot.half_high_q}
  3 {g_dot.u_dot.pair_q}
  4 {g_dot.u_dot.quad_q}
  5 {g_dot.u_dot.sum}
  6 {u_accumulate.acc}
}

# RTL register of a data pin: its cell's name without bit and generate
# indices or the synthesis suffix
proc register_of {pin} {
  set cell [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
  return [regsub -all {\[[0-9]+\]} [regsub {\$_.*$} $cell ""] ""]
}

# Worst setup slack and bit count of each RTL register
proc register_slacks {} {
  set result {}
  foreach pin [all_registers -data_pins] {
    if {![string match */D [get_full_name $pin]]} {
      continue
    }
    set register [register_of $pin]
    set slack [get_property $pin slack_max]
    if {[dict exists $result $register]} {
      lassign [dict get $result $register] worst count
      dict set result $register [list [expr {min($worst, $slack)}] [incr count]]
    } else {
      dict set result $register [list $slack 1]
    }
  }
  return $result
}

# Worst setup slack of each multiply-to-accumulate stage
proc stage_slacks {} {
  set registers [register_slacks]
  set result {}
  dict for {stage names} $::mac_stages {
    set worst inf
    foreach name $names {
      if {[dict exists $registers $name]} {
        set worst [expr {min($worst, [lindex [dict get $registers $name] 0])}]
      }
    }
    if {$worst == inf} {
      error "stages: stage $stage has no timed register"
    }
    dict set result $stage $worst
  }
  return $result
}

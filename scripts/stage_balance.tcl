# ============================================================================
# stage_balance.tcl: tile multiply-to-accumulate stage slacks at SS
# ============================================================================

source [file join [file dirname [info script]] sta_common.tcl]

::check::run "STAGE BALANCE" {
  set options [::check::options {
    db   build/sct_tile/6_final.odb
    spef build/sct_tile/6_final.spef
    sdc  constraints/sct_tile.func.sdc
    work build/checks/stage_balance
  } $argv]

  # Specification's limit on the spread of the stage slacks (ps)
  set spread_limit 60.0

  # ==========================================================================
  # Tile at SS
  # ==========================================================================

  read_db [::check::need_file [dict get $options db] "tile database"]
  set flavors {}
  foreach library [[ord::get_db] getLibs] {
    if {[regexp {^asap7sc7p5t_28_([A-Z]+)_1x} [$library getName] -> tag]} {
      lappend flavors ${tag}VT
    }
  }
  if {![llength $flavors]} {
    error "no ASAP7 standard-cell library in [dict get $options db]"
  }
  ::check::read_kit_liberty SS [lsort -unique $flavors] [dict get $options work]/liberty

  # A placed database has no extraction yet, so '-spef placement' estimates
  # its wires, with the clock on M5 as the flow does.
  set spef [dict get $options spef]
  if {$spef eq "placement"} {
    source $::check::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set parasitics {estimate_parasitics -placement}
  } else {
    set parasitics [list ::check::read_parasitics [::check::need_file $spef "tile parasitics"]]
  }
  uplevel #0 $parasitics
  ::check::constrain [list [dict get $options sdc]] $parasitics

  # ==========================================================================
  # Stage groups
  # ==========================================================================

  # Registers at the end of each stage, named as in the RTL with bit and
  # generate indices removed (the grouping of the flow's stage reports)
  set stages {
    "multiply 1"  {g_dot.u_dot.half_low_q g_dot.u_dot.half_high_q}
    "multiply 2"  {g_dot.u_dot.pair_q}
    "sum tree 1"  {g_dot.u_dot.quad_q}
    "sum tree 2"  {g_dot.u_dot.sum}
    "accumulate"  {u_accumulate.acc}
  }
  set stage_of {}
  dict for {stage registers} $stages {
    foreach register $registers {
      dict set stage_of $register $stage
    }
  }

  set worst {}
  set endpoint {}
  set count {}
  foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {![string match */D $name]} {
      continue
    }
    set cell [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
    set register [regsub -all {\[[0-9]+\]} [regsub {\$_.*$} $cell ""] ""]
    if {![dict exists $stage_of $register]} {
      continue
    }
    set stage [dict get $stage_of $register]
    set slack [get_property $pin slack_max]
    dict incr count $stage
    if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
      dict set worst $stage $slack
      dict set endpoint $stage [string map {\\ {}} $name]
    }
  }

  # ==========================================================================
  # Report
  # ==========================================================================

  puts "tile [dict get $options db], parasitics [dict get $options spef], [dict get $options sdc], SS, propagated clock"
  puts [format "%-11s %6s %11s  %s" stage flops "worst (ps)" endpoint]
  dict for {stage registers} $stages {
    if {![dict exists $worst $stage]} {
      error "no register of stage $stage ([join $registers {, }]) found"
    }
    set slack [dict get $worst $stage]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      error "stage $stage has no constrained endpoint (slack $slack)"
    }
    puts [format "%-11s %6d %11.1f  %s" $stage [dict get $count $stage] $slack [dict get $endpoint $stage]]
  }
  set slacks [dict values $worst]
  set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
  puts [format "spread %.1f ps, limit %.0f ps; setup slack of the whole tile %.1f ps" \
    $spread $spread_limit [::check::ps [sta::worst_slack_cmd max]]]
  return [expr {$spread <= $spread_limit}]
}

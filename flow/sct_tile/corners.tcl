# ============================================================================
# corners.tcl: two-corner stage entry and stage timing report
# ============================================================================

source flow/common/session.tcl
source flow/common/stages.tcl

set ::tile_sdc constraints/sct_tile.func.sdc

# ============================================================================
# Stage entry
# ============================================================================

# Setup is repaired at SS and hold at both SS and FF, so every stage from
# the clock tree on loads both corners.
proc read_two_corners {} {
  source $::platform_dir/liberty_suppressions.tcl
  set flavors {}
  foreach library [[ord::get_db] getLibs] {
    if {[regexp {^asap7sc7p5t_28_([A-Z]+)_1x} [$library getName] -> tag]} {
      lappend flavors ${tag}VT
    }
  }
  define_corners SS FF
  foreach corner {SS FF} {
    foreach flavor [lsort -unique $flavors] {
      set files [glob -nocomplain $::platform_dir/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner}_nldm_2*.lib*]
      if {[llength $files] != 5} {
        error "expected five $flavor $corner Liberty files, found [llength $files]"
      }
      foreach file [lsort $files] {
        read_liberty -corner $corner $file
      }
    }
  }
}

# The SDC is read once the tree is built, so that the port budgets count
# from the flops' mean clock arrival at each corner.
proc open_clocked_stage {database} {
  read_db $database
  read_two_corners
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc $::tile_sdc
  free_scan_enable
  set_dont_use $::dont_use_cells
}

# The functional SDC holds scan_en low, which hides the SI pins from hold
# repair. The enable is freed so that the shift paths get their hold
# buffers too; scan_en has no input delay, so no path starts from it.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# ============================================================================
# Stage report
# ============================================================================

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

# Flop clock arrivals by corner, midway between early and late, from the
# measurement that the SDC's port budgets use. Insertion counts from the
# tile's clock pin, so the port's driving cell, which stands for the top's
# tree, is taken off.
proc report_clock_arrival {} {
  set latencies [::clock_arrival::latencies]
  if {![dict exists $latencies clk]} {
    puts "clock: clk is ideal"
    return
  }
  set pin_times {}
  foreach load [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
    set arrival [::clock_arrival::at_vertex [lindex [$load vertices] 0] rise]
    dict for {corner time} [dict get $arrival clk] {
      dict lappend pin_times $corner [picoseconds $time]
    }
  }
  set times {}
  dict for {pin corners} [dict get $latencies clk] {
    dict for {corner time} $corners {
      dict lappend times $corner [picoseconds $time]
    }
  }
  dict for {corner values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set pin [tcl::mathfunc::min {*}[dict get $pin_times $corner]]
    puts [format "clock %s: %d flops, arrival min %.1f max %.1f mean %.1f ps, skew %.1f ps" \
      $corner [llength $values] $low $high $mean [expr {$high - $low}]]
    puts [format "clock %s: pin %.1f ps, insertion from the pin min %.1f max %.1f mean %.1f ps" \
      $corner $pin [expr {$low - $pin}] [expr {$high - $pin}] [expr {$mean - $pin}]]
  }
}

proc report_stage_timing {stage} {
  set setup [picoseconds [sta::worst_slack_scene [sta::find_scene SS] max]]
  set tns [picoseconds [sta::total_negative_slack_scene_cmd [sta::find_scene SS] max]]
  set hold_ss [picoseconds [sta::worst_slack_scene [sta::find_scene SS] min]]
  set hold_ff [picoseconds [sta::worst_slack_scene [sta::find_scene FF] min]]
  set setup_ff [picoseconds [sta::worst_slack_scene [sta::find_scene FF] max]]

  puts "\n==== Timing after $stage"
  puts [format "setup SS: worst %.1f ps, tns %.1f ps" $setup $tns]
  puts [format "setup FF: worst %.1f ps" $setup_ff]
  puts [format "hold  SS: worst %.1f ps" $hold_ss]
  puts [format "hold  FF: worst %.1f ps" $hold_ff]
  report_clock_arrival

  set stage_worst [stage_slacks]
  dict for {number worst} $stage_worst {
    puts [format "stage %d: worst setup %.1f ps (%s)" $number $worst \
      [join [dict get $::mac_stages $number] ", "]]
  }
  set values [dict values $stage_worst]
  puts [format "stage spread: %.1f ps" \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]

  puts "\n==== Worst setup path"
  report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1
  puts "\n==== Worst hold path"
  report_checks -path_delay min -scenes FF -fields {slew cap fanout} -digits 1
}

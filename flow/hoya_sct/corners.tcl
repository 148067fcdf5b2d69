# ============================================================================
# corners.tcl: top libraries at SS and FF, clock and timing report
# ============================================================================

set platform  $::env(FLOW_HOME)/platforms/asap7
set views_dir $::env(VIEWS_DIR)

# ============================================================================
# Libraries at SS and FF
# ============================================================================
# Setup is repaired at SS and hold at both corners. The fakeram7 macros
# have one typical view, which stands in at both.

define_corners SS FF
source $platform/liberty_suppressions.tcl
foreach corner {SS FF} {
  foreach flavor {LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner}_nldm_2*]] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x256.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
  read_liberty -corner $corner $views_dir/sct_tile_${corner}.lib
}

# ============================================================================
# Clock and timing report
# ============================================================================

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

# Internal insertion of the tile from its view: the rising clock tree
# path arcs of the clk pin, {min max} in ps
proc tile_insertion {corner} {
  set file [open $::views_dir/sct_tile_${corner}.lib]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set end [string first {pin(} $text [expr {$start + 1}]]
  set clk_pin [string range $text $start $end]
  set result {}
  foreach type {min max} {
    set pattern [string map [list TYPE $type] {TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $clk_pin -> value]} {
      error "no $type clock tree path on clk in sct_tile_${corner}.lib"
    }
    lappend result $value
  }
  return $result
}

# Flop arrivals of the top, midway between early and late as the port
# budgets measure them, then the tile and SRAM clock pins. The tile flops
# are taken at the pin plus the view's internal insertion, which is how a
# flat timing run sees them.
proc report_clock_arrival {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies clk]} {
    puts "clock: clk is ideal"
    return
  }
  set flop_times {}
  dict for {pin corners} [dict get $latencies clk] {
    dict for {corner time} $corners {
      dict lappend flop_times $corner [picoseconds $time]
    }
  }
  set macro_times {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sct_tile fakeram7_256x256 fakeram7_256x32}} {
      continue
    }
    set kind [expr {$master eq "sct_tile" ? "tile" : "ram"}]
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrival clk]} {
      puts "clock: [$inst getName]/clk has no clock"
      continue
    }
    dict for {corner time} [dict get $arrival clk] {
      dict lappend macro_times $kind,$corner [picoseconds $time]
    }
  }
  dict for {corner values} $flop_times {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "clock %s: top   %5d flops, arrival min %6.1f max %6.1f mean %6.1f ps, skew %5.1f ps" \
      $corner [llength $values] $low $high $mean [expr {$high - $low}]]
    set all_low $low
    set all_high $high
    if {[dict exists $macro_times tile,$corner]} {
      set pins [dict get $macro_times tile,$corner]
      set pin_low  [tcl::mathfunc::min {*}$pins]
      set pin_high [tcl::mathfunc::max {*}$pins]
      lassign [tile_insertion $corner] inside_low inside_high
      puts [format "clock %s: tile  %5d pins,  arrival min %6.1f max %6.1f ps, flops %.1f to %.1f ps" \
        $corner [llength $pins] $pin_low $pin_high [expr {$pin_low + $inside_low}] [expr {$pin_high + $inside_high}]]
      set all_low  [expr {min($all_low, $pin_low + $inside_low)}]
      set all_high [expr {max($all_high, $pin_high + $inside_high)}]
    }
    if {[dict exists $macro_times ram,$corner]} {
      set pins [dict get $macro_times ram,$corner]
      puts [format "clock %s: sram  %5d pins,  arrival min %6.1f max %6.1f ps" \
        $corner [llength $pins] [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
    }
    puts [format "clock %s: all flops, insertion %.1f ps, skew %.1f ps" \
      $corner $all_high [expr {$all_high - $all_low}]]
  }
}

# Setup is read in functional mode, with scan_en held low, and hold with
# scan_en free, so that the shift paths count too.
proc report_stage_timing {stage} {
  puts "\n==== Timing after $stage"
  set_case_analysis 0 [get_ports scan_en]
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts [format "setup %s: worst %.1f ps, tns %.1f ps" $corner \
      [picoseconds [sta::worst_slack_scene $scene max]] \
      [picoseconds [sta::total_negative_slack_scene_cmd $scene max]]]
  }
  puts "\n==== Worst setup path"
  report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1
  unset_case_analysis [get_ports scan_en]
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts [format "hold  %s: worst %.1f ps, tns %.1f ps" $corner \
      [picoseconds [sta::worst_slack_scene $scene min]] \
      [picoseconds [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  report_clock_arrival
  puts "\n==== Worst hold path"
  report_checks -path_delay min -scenes FF -fields {slew cap fanout} -digits 1
}

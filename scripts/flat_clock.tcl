# ============================================================================
# flat_clock.tcl: clock insertion and skew over all flip-flops, flat
# ============================================================================

source [file join [file dirname [info script]] sta_common.tcl]

::check::run "FLAT CLOCK" {
  set options [::check::options {
    design     hoya_sct
    top        build/signoff/hoya_sct
    block      sct_tile
    block_dir  build/signoff/sct_tile
    sdc        constraints/hoya_sct.func.sdc
    clock      clk
    block_pin  clk
    corners    {SS FF}
    work       build/checks/flat_clock
    threads    2
    session    {}
  } $argv]

  # Specification's limits (ps)
  set insertion_limit 600.0
  set skew_limit      100.0

  if {[dict get $options session] ne ""} {

    # ========================================================================
    # One corner
    # ========================================================================

    set corner [dict get $options session]
    set blocks [::check::load_flat $options $corner]
    ::check::constrain [list [dict get $options sdc]] ::check::reread_parasitics

    # Arrivals are taken midway between early and late, as the SDC's port
    # budgets and the sign-off's clock figures take them. With the symmetric
    # 5% derates this is the arrival without derates.
    set clock [dict get $options clock]
    set latencies [::clock_arrival::latencies]
    if {![dict exists $latencies $clock]} {
      error "$clock reaches no register through a propagated tree"
    }
    set flops {}
    set srams {}
    dict for {pin corners} [dict get $latencies $clock] {
      set arrival [::check::ps [lindex [dict values $corners] 0]]
      if {[string match fakeram* [[[$pin instance] cell] name]]} {
        lappend srams $arrival
      } else {
        dict set flops [get_full_name $pin] $arrival
      }
    }
    if {![dict size $flops]} {
      error "no flip-flop clock pin found"
    }
    set arrivals [dict values $flops]
    set latest   [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "figure flops %d" [llength $arrivals]]
    puts [format "figure insertion %.2f" $latest]
    puts [format "figure earliest %.2f" $earliest]
    puts [format "figure skew %.2f" [expr {$latest - $earliest}]]
    puts [format "figure mean %.2f" $mean]
    puts [format "figure unannotated %d" [::check::unannotated]]
    if {[llength $srams]} {
      puts [format "figure sram_earliest %.2f" [tcl::mathfunc::min {*}$srams]]
      puts [format "figure sram_latest %.2f" [tcl::mathfunc::max {*}$srams]]
    }

    # Split at the block clock pins. A hierarchical pin is no timing node,
    # so its arrival is the earliest at the loads of the block's own clock
    # net, whose wire inside the block is a few microns. The net is found
    # by its name inside the block but holds the pins of the whole flat
    # net, so only the block's own loads are kept.
    if {[llength $blocks]} {
      set pin_arrivals {}
      set inside {}
      set inside_skew {}
      set inside_flops {}
      set top_own {}
      foreach block $blocks {
        dict set inside_flops [get_full_name $block] {}
      }
      dict for {pin arrival} $flops {
        set head [lindex [split $pin /] 0]
        if {[dict exists $inside_flops $head]} {
          dict lappend inside_flops $head $arrival
        } else {
          lappend top_own $arrival
        }
      }
      foreach block $blocks {
        set name [get_full_name $block]
        set loads {}
        foreach load [get_pins -quiet -of_objects [get_nets $name/[dict get $options block_pin]]] {
          set vertex [lindex [$load vertices] 0]
          if {$vertex eq "" || [get_property $load direction] ne "input"
              || [string first $name/ [get_full_name $load]] != 0} {
            continue
          }
          set arrival [::clock_arrival::at_vertex $vertex rise]
          if {[dict exists $arrival $clock]} {
            lappend loads [::check::ps [lindex [dict values [dict get $arrival $clock]] 0]]
          }
        }
        if {![llength $loads]} {
          error "no clock load inside $name"
        }
        set pin_arrival [tcl::mathfunc::min {*}$loads]
        set own [dict get $inside_flops $name]
        if {![llength $own]} {
          error "no flip-flop inside $name"
        }
        lappend pin_arrivals $pin_arrival
        lappend inside [expr {[tcl::mathfunc::max {*}$own] - $pin_arrival}]
        lappend inside_skew [expr {[tcl::mathfunc::max {*}$own] - [tcl::mathfunc::min {*}$own]}]
      }
      puts [format "figure blocks %d" [llength $blocks]]
      puts [format "figure block_pin_earliest %.2f" [tcl::mathfunc::min {*}$pin_arrivals]]
      puts [format "figure block_pin_latest %.2f" [tcl::mathfunc::max {*}$pin_arrivals]]
      puts [format "figure inside_least %.2f" [tcl::mathfunc::min {*}$inside]]
      puts [format "figure inside_most %.2f" [tcl::mathfunc::max {*}$inside]]
      puts [format "figure inside_skew %.2f" [tcl::mathfunc::max {*}$inside_skew]]
      if {[llength $top_own]} {
        puts [format "figure own_flops %d" [llength $top_own]]
        puts [format "figure own_earliest %.2f" [tcl::mathfunc::min {*}$top_own]]
        puts [format "figure own_latest %.2f" [tcl::mathfunc::max {*}$top_own]]
      }
    }
    exit 0
  }

  # ==========================================================================
  # Each corner, one session each
  # ==========================================================================

  if {[dict get $options block] eq ""} {
    puts "design [dict get $options design] from [dict get $options top], no block"
  } else {
    puts "design [dict get $options design] from [dict get $options top], [dict get $options block] from [dict get $options block_dir]"
  }
  set work [dict get $options work]
  set passed 1
  foreach corner [dict get $options corners] {
    set log $work/$corner.log
    set arguments [dict replace $options session $corner]
    set arguments [concat {*}[lmap {key value} $arguments {list -$key $value}]]
    lassign [::check::session [info script] $arguments $log [dict get $options threads]] failed figures output
    if {$failed || ![dict exists $figures insertion] || ![dict exists $figures skew] || ![dict exists $figures unannotated]} {
      puts "FAIL  session $corner failed, see $log"
      puts [join [lrange [split [string trim $output] \n] end-5 end] \n]
      set passed 0
      continue
    }
    dict with figures {
      foreach {ok label detail} [list \
        [expr {$insertion <= $insertion_limit}] "insertion $corner" [format "%.1f ps, limit %.0f ps, %d flip-flops" $insertion $insertion_limit $flops] \
        [expr {$skew <= $skew_limit}] "skew $corner" [format "%.1f ps, limit %.0f ps, earliest %.1f ps, mean %.1f ps" $skew $skew_limit $earliest $mean] \
        [expr {$unannotated == 0}] "parasitics $corner" "$unannotated drivers unannotated"] {
        puts [format "%-5s %-16s %s" [expr {$ok ? "pass" : "FAIL"}] $label $detail]
        set passed [expr {$passed && $ok}]
      }
      if {[info exists blocks]} {
        puts [format "      split %-10s pin to %d block clock pins %.1f to %.1f ps, inside a block %.1f to %.1f ps, skew inside %.1f ps" \
          $corner $blocks $block_pin_earliest $block_pin_latest $inside_least $inside_most $inside_skew]
      }
      if {[info exists own_flops]} {
        puts [format "      split %-10s %d flip-flops of the top's own %.1f to %.1f ps" $corner $own_flops $own_earliest $own_latest]
      }
      if {[info exists sram_latest]} {
        puts [format "      SRAM %-11s clock pins %.1f to %.1f ps, not judged" $corner $sram_earliest $sram_latest]
      }
    }
    unset -nocomplain blocks own_flops sram_latest
  }
  puts "sessions logged in $work"
  return $passed
}

# ============================================================================
# flat_timing.tcl: setup and hold across the hierarchy, flat
# ============================================================================

source [file join [file dirname [info script]] sta_common.tcl]

::check::run "FLAT TIMING" {
  set options [::check::options {
    design    hoya_sct
    top       build/signoff/hoya_sct
    block     sct_tile
    block_dir build/signoff/sct_tile
    modes     {func constraints/hoya_sct.func.sdc shift constraints/hoya_sct.shift.sdc}
    corners   {SS FF}
    work      build/checks/flat_timing
    threads   2
    session   {}
  } $argv]

  if {[dict get $options session] ne ""} {

    # ========================================================================
    # One mode at one corner
    # ========================================================================

    lassign [dict get $options session] mode corner
    if {![dict exists [dict get $options modes] $mode]} {
      error "mode $mode has no constraints"
    }
    ::check::load_flat $options $corner
    ::check::constrain [dict get [dict get $options modes] $mode] ::check::reread_parasitics

    set setup      [::check::ps [sta::worst_slack_cmd max]]
    set setup_tns  [::check::ps [sta::total_negative_slack_cmd max]]
    set hold       [::check::ps [sta::worst_slack_cmd min]]
    set hold_tns   [::check::ps [sta::total_negative_slack_cmd min]]
    if {$setup > 1e6 || $hold > 1e6} {
      error "no constrained path in mode $mode"
    }

    puts "==== Worst setup path, $mode $corner"
    report_checks -path_delay max -fields {slew cap fanout} -digits 1
    puts "==== Worst hold path, $mode $corner"
    report_checks -path_delay min -fields {slew cap fanout} -digits 1
    report_parasitic_annotation

    puts [format "figure setup %.2f" $setup]
    puts [format "figure setup_tns %.2f" $setup_tns]
    puts [format "figure hold %.2f" $hold]
    puts [format "figure hold_tns %.2f" $hold_tns]
    puts [format "figure unannotated %d" [::check::unannotated]]
    exit 0
  }

  # ==========================================================================
  # Every mode and corner, one session each
  # ==========================================================================

  if {[dict get $options block] eq ""} {
    puts "design [dict get $options design] from [dict get $options top], no block"
  } else {
    puts "design [dict get $options design] from [dict get $options top], [dict get $options block] from [dict get $options block_dir]"
  }
  set work [dict get $options work]
  set keys {setup setup_tns hold hold_tns unannotated}
  set passed 1
  puts [format "%-5s %-6s %-6s %9s %10s %9s %10s %12s" "" mode corner setup "setup TNS" hold "hold TNS" unannotated]
  dict for {mode sdc} [dict get $options modes] {
    foreach corner [dict get $options corners] {
      set log $work/${mode}_$corner.log
      set arguments [dict replace $options session [list $mode $corner]]
      set arguments [concat {*}[lmap {key value} $arguments {list -$key $value}]]
      lassign [::check::session [info script] $arguments $log [dict get $options threads]] failed figures output
      set missing {}
      foreach key $keys {
        if {![dict exists $figures $key]} {
          lappend missing $key
        }
      }
      if {$failed || [llength $missing]} {
        puts [format "%-5s %-6s %-6s session failed, see %s" FAIL $mode $corner $log]
        puts [join [lrange [split [string trim $output] \n] end-5 end] \n]
        set passed 0
        continue
      }
      dict with figures {
        set ok [expr {$setup >= 0 && $hold >= 0 && $unannotated == 0}]
        puts [format "%-5s %-6s %-6s %9.1f %10.1f %9.1f %10.1f %12d" [expr {$ok ? "pass" : "FAIL"}] \
          $mode $corner $setup $setup_tns $hold $hold_tns $unannotated]
        set passed [expr {$passed && $ok}]
      }
    }
  }
  puts "slack and TNS in ps, sessions logged in $work"
  return $passed
}

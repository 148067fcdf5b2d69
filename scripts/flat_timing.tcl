# ============================================================================
# flat_timing.tcl: setup and hold across the hierarchy, flat
# ============================================================================

source [file join [file dirname [info script]] sta_common.tcl]

# ============================================================================
# Paths by class of launch and capture
# ============================================================================

namespace eval ::flat {
  variable classes {
    top_top     "top to top"
    top_block   "top to block"
    block_top   "block to top"
    inside      "inside block"
    block_block "block to block"
  }
}

proc ::flat::level {pin blocks} {
  set head [lindex [split [get_full_name $pin] /] 0]
  if {[dict exists $blocks $head]} {
    return $head
  }
  return top
}

# Each endpoint's worst path is searched once from the top's start points
# and once from the blocks', so that a path of one class never hides a
# path of another class to the same endpoint. The classes must account
# for the session's worst slack and for every failing endpoint, or a start
# point was missed.
proc ::flat::by_class {side worst blocks session} {
  variable classes
  set check [dict get {max setup min hold} $side]

  # Start points by level
  set names {}
  foreach block $blocks {
    dict set names [get_full_name $block] 1
  }
  set starts [dict create top [all_inputs -no_clocks] block {}]
  foreach pin [all_registers -clock_pins] {
    dict lappend starts [expr {[level $pin $names] eq "top" ? "top" : "block"}] $pin
  }

  set failing_ends {}
  set least {}
  dict for {from pins} $starts {
    set keys [dict get {top {top_top top_block} block {block_top inside block_block}} $from]
    foreach key $keys {
      set count($key) 0
      set failing($key) 0
    }

    # Worst path of every endpoint
    if {[llength $pins]} {
      set ends [find_timing_paths -from $pins -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
    } else {
      set ends {}
    }
    foreach end $ends {
      set finish [level [$end pin] $names]
      if {$from eq "top"} {
        set key [expr {$finish eq "top" ? "top_top" : "top_block"}]
      } elseif {$finish eq "top"} {
        set key block_top
      } elseif {$finish eq [level [get_property $end startpoint] $names]} {
        set key inside
      } else {
        set key block_block
      }
      set slack [::check::ps [$end slack]]
      incr count($key)
      if {$slack < 0} {
        incr failing($key)
        dict set failing_ends [get_full_name [$end pin]] 1
      }
      if {![info exists worst_end($key)] || $slack < $worst_slack($key)} {
        set worst_end($key) $end
        set worst_slack($key) $slack
      }
    }

    # Worst path of each class, reported before the next search frees it
    foreach key $keys {
      puts "figure ${check}_${key}_paths $count($key)"
      puts "figure ${check}_${key}_failing $failing($key)"
      if {!$count($key)} {
        continue
      }
      set title [dict get $classes $key]
      puts "==== Worst $check path, $title, $session"
      with_output_to_variable text [list sta::report_path_end $worst_end($key)]
      puts $text

      # The launch and capture clock arrivals are the two network delays
      # of the report, at the register or at the port's reference pin.
      set arrivals [regexp -all -inline -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $text]
      if {[llength $arrivals] != 4} {
        error "$check path $title: no launch and capture clock network delay in its report"
      }
      puts [format "figure %s_%s %.2f" $check $key $worst_slack($key)]
      puts "figure ${check}_${key}_launch [lindex $arrivals 1]"
      puts "figure ${check}_${key}_capture [lindex $arrivals 3]"
      puts "worst $check $key [get_full_name [get_property $worst_end($key) startpoint]] [get_full_name [$worst_end($key) pin]]"
      lappend least $worst_slack($key)
    }
  }

  # Completeness
  set violations [sta::endpoint_violation_count $side]
  if {[dict size $failing_ends] != $violations} {
    error "$check: $violations endpoints fail, the classes hold [dict size $failing_ends]"
  }
  if {![llength $least]} {
    error "$check: no path in any class"
  }
  set least [tcl::mathfunc::min {*}$least]
  if {abs($least - $worst) > 0.05} {
    error [format "%s: worst slack %.2f ps, but %.2f ps over the classes" $check $worst $least]
  }
}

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
    set blocks [::check::load_flat $options $corner]
    ::check::constrain [dict get [dict get $options modes] $mode] ::check::reread_parasitics $blocks

    set setup      [::check::ps [sta::worst_slack_cmd max]]
    set setup_tns  [::check::ps [sta::total_negative_slack_cmd max]]
    set hold       [::check::ps [sta::worst_slack_cmd min]]
    set hold_tns   [::check::ps [sta::total_negative_slack_cmd min]]
    if {$setup > 1e6 || $hold > 1e6} {
      error "no constrained path in mode $mode"
    }
    report_parasitic_annotation

    # Full paths with hierarchical pins, so the block boundary shows
    sta::set_report_path_format full
    sta::set_report_path_digits 1
    sta::set_report_path_fields 0 1 0 1 1 1 0 0
    ::flat::by_class max $setup $blocks "$mode $corner"
    ::flat::by_class min $hold $blocks "$mode $corner"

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
  foreach check {setup hold} {
    foreach key [dict keys $::flat::classes] {
      lappend keys ${check}_${key}_paths ${check}_${key}_failing
    }
  }
  set passed 1
  set sessions {}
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
      dict set sessions "$mode $corner" [list $figures $output]
      dict with figures {
        set ok [expr {$setup >= 0 && $hold >= 0 && $unannotated == 0}]
        puts [format "%-5s %-6s %-6s %9.1f %10.1f %9.1f %10.1f %12d" [expr {$ok ? "pass" : "FAIL"}] \
          $mode $corner $setup $setup_tns $hold $hold_tns $unannotated]
        set passed [expr {$passed && $ok}]
      }
    }
  }
  puts "slack and TNS in ps, sessions logged in $work"

  # ==========================================================================
  # Worst path of each class
  # ==========================================================================

  puts ""
  puts [format "%-6s %-6s %-5s %-14s %9s %15s %8s %8s  %s" mode corner check class slack "failing/ends" launch capture "startpoint, endpoint"]
  dict for {session result} $sessions {
    lassign $result figures output
    foreach check {setup hold} {
      foreach {key title} $::flat::classes {
        set ends [dict get $figures ${check}_${key}_paths]
        if {!$ends} {
          puts [format "%-6s %-6s %-5s %-14s %9s" {*}$session $check $title none]
          continue
        }
        set counts [dict get $figures ${check}_${key}_failing]/$ends
        if {![regexp -line "^worst $check $key (\\S+) (\\S+)$" $output -> start finish]} {
          error "$session: no worst $check path named for $title"
        }
        puts [format "%-6s %-6s %-5s %-14s %9.1f %15s %8.1f %8.1f  %s, %s" {*}$session $check $title \
          [dict get $figures ${check}_$key] $counts [dict get $figures ${check}_${key}_launch] \
          [dict get $figures ${check}_${key}_capture] $start $finish]
      }
    }
  }
  puts "slack and clock arrivals in ps; failing endpoints of the class against all it reaches"
  return $passed
}

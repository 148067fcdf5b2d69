# ============================================================================
# balance.tcl: stage balance by threshold voltage on the routed tile
# ============================================================================

source flow/sct_tile/corners.tcl

open_clocked_stage build/sct_tile/5_2_route.odb
read_spef -corner SS build/sct_tile/5_2_route.spef
read_spef -corner FF build/sct_tile/5_2_route.spef

# Every stage of the multiply-to-accumulate pipeline must end within 60 ps
# of the others at SS. The routed tile leaves the first multiply stage the
# slowest, so LVT cells on its worst paths become their SLVT twins, which
# have the same footprint and pins, so no wire moves. Hold at FF is read
# after every round, and a round that takes it under the floor is taken
# back while the earlier rounds stand.
set spread_target 50.0
set hold_floor    5.0
set rounds        40
set paths         20

# ============================================================================
# Stage registers
# ============================================================================

proc stage_registers {number} {
  set names [dict get $::mac_stages $number]
  set cells {}
  foreach pin [all_registers -data_pins] {
    if {[string match */D [get_full_name $pin]] && [register_of $pin] in $names} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  return $cells
}

proc hold_ff {} {
  return [picoseconds [sta::worst_slack_scene [sta::find_scene FF] min]]
}

# ============================================================================
# Swaps
# ============================================================================

set block [ord::get_db_block]
set first_masters {}
foreach inst [$block getInsts] {
  dict set first_masters [$inst getName] [[$inst getMaster] getName]
}
set swapped {}
set hold_before [hold_ff]
set hold $hold_before
set slacks [stage_slacks]
puts "balance: before [dict map {k v} $slacks {format %.1f $v}]"

for {set round 1} {$round <= $rounds} {incr round} {
  set low_stage  [lindex [lsort -real -stride 2 -index 1 $slacks] 0]
  set low        [dict get $slacks $low_stage]
  set high       [tcl::mathfunc::max {*}[dict values $slacks]]
  if {$high - $low <= $spread_target} {
    break
  }

  set endpoints [get_pins -of_objects [stage_registers $low_stage] -filter "name == D"]
  set round_swaps {}
  foreach path [find_timing_paths -path_delay max -to $endpoints -group_path_count $paths \
                  -endpoint_path_count 1 -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [$inst isFixed]} {
        continue
      }
      set master_name [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL} fast_name]} {
        continue
      }
      set fast [[ord::get_db] findMaster $fast_name]
      if {$fast eq "NULL" || [string match SDF* $master_name] || [string match ICG* $master_name]} {
        continue
      }
      $inst swapMaster $fast
      dict set round_swaps [$inst getName] [list $master_name $fast_name]
    }
  }
  if {![dict size $round_swaps]} {
    puts "balance: round $round found no LVT cell on the paths of stage $low_stage"
    break
  }

  # A round that takes hold under the floor is undone alone, and the loop
  # ends, because the next round would pick the same paths again.
  set hold [hold_ff]
  if {$hold < $hold_floor && $hold < $hold_before} {
    puts [format "balance: round %d takes hold at FF to %.1f ps, its %d swaps undone" \
      $round $hold [dict size $round_swaps]]
    dict for {name masters} $round_swaps {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $masters 0]]
    }
    set hold [hold_ff]
    set slacks [stage_slacks]
    puts [format "balance: after the undo, stages %s, hold at FF %.1f ps" \
      [dict map {k v} $slacks {format %.1f $v}] $hold]
    break
  }
  set swapped [dict merge $swapped $round_swaps]
  set slacks [stage_slacks]
  puts [format "balance: round %d swapped %d cells of stage %d, stages %s" $round \
    [dict size $round_swaps] $low_stage [dict map {k v} $slacks {format %.1f $v}]]
}

# ============================================================================
# Report
# ============================================================================

set report_file build/sct_tile/reports/5_3_balance.rpt
set report [open $report_file w]
puts $report [format "%-60s %-28s %s" cell from to]
dict for {name masters} $swapped {
  puts $report [format "%-60s %-28s %s" $name {*}$masters]
}
close $report

set values [dict values $slacks]
set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
puts [format "balance: %d cells swapped to SLVT, stage spread %.1f ps, hold at FF %.1f ps" \
  [dict size $swapped] $spread $hold]

# ============================================================================
# Closing check
# ============================================================================

# The closing line's figures come from the loop. Timing is updated in full
# and read again, and the report is read back against the masters that
# will be written, so that a stale figure or a swap left out stops the
# stage.
sta::find_timing_cmd 1
set misses {}
set fresh [stage_slacks]
dict for {stage value} $fresh {
  set printed [dict get $slacks $stage]
  if {abs($value - $printed) > 0.05} {
    lappend misses [format "stage %d reads %.1f ps, printed %.1f ps" $stage $value $printed]
  }
}
set values [dict values $fresh]
set fresh_spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
if {abs($fresh_spread - $spread) > 0.05} {
  lappend misses [format "stage spread reads %.1f ps, printed %.1f ps" $fresh_spread $spread]
}
set fresh_hold [hold_ff]
if {abs($fresh_hold - $hold) > 0.05} {
  lappend misses [format "hold at FF reads %.1f ps, printed %.1f ps" $fresh_hold $hold]
}

set listed {}
set report [open $report_file]
set lines [split [string trimright [read $report] \n] \n]
close $report
if {![regexp {^cell\s+from\s+to$} [lindex $lines 0]]} {
  error "balance: $report_file has no header line"
}
foreach line [lrange $lines 1 end] {
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> name from to]} {
    error "balance: unparsed line in $report_file: $line"
  }
  dict set listed $name [list $from $to]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dict exists $first_masters $name]} {
    lappend misses "$name is listed but was not in the routed database"
    continue
  }
  set master [[$inst getMaster] getName]
  set first [dict get $first_masters $name]
  if {$master ne $to || $first ne $from} {
    lappend misses "$name is listed $from to $to, but went from $first to $master"
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $first_masters $name]} {
    lappend misses "$name was not in the routed database"
    continue
  }
  set master [[$inst getMaster] getName]
  set first [dict get $first_masters $name]
  if {$master ne $first && ![dict exists $listed $name]} {
    lappend misses "$name went from $first to $master and is not listed"
  }
}

if {[llength $misses]} {
  foreach miss [lrange $misses 0 19] {
    puts "balance: closing check: $miss"
  }
  error "balance: closing check failed, [llength $misses] figures or cells differ from the database"
}
puts "balance: closing check passed, [dict size $listed] cells listed, [dict size $fresh] stage figures and hold read again"

write_db build/sct_tile/5_3_balance.odb
report_stage_timing "stage balance"

# ============================================================================
# clone.tcl: select and feature registers cloned by placed location
# ============================================================================

source flow/common/session.tcl
source flow/common/stages.tcl
source flow/common/placement_checks.tcl
source flow/common/scan.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

open_stage [setting CLONE_INPUT build/sct_tile/3_4_place.odb] constraints/sct_tile.func.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]

# ============================================================================
# Timing by stage
# ============================================================================

# Registers are grouped by name as in report_place.tcl, and each group is
# given the pipeline stage whose end it is.
proc output_slack {inst} {
  return [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] slack_max]
}

set stage_before [stage_slacks]

# ============================================================================
# Fanout trees
# ============================================================================

# Loads are found through the buffers and inverters that synthesis,
# placement and repair built, each load with its polarity (1 for the
# register's own output, 0 for its inverse). A buffer or inverter that drives
# a port is a load itself, because it is the port buffer.
proc tree_of {net polarity} {
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    set kind [regsub {x.*$} [[$inst getMaster] getName] ""]
    if {$kind in {BUF INV} && [llength [[$output getNet] getBTerms]] == 0} {
      set below_polarity [expr {$kind eq "INV" ? !$polarity : $polarity}]
      lassign [tree_of [$output getNet] $below_polarity] below_drivers below_loads
      lappend drivers $inst {*}$below_drivers
      lappend loads {*}$below_loads
    } else {
      lappend loads [list $iterm $polarity]
    }
  }
  return [list $drivers $loads]
}

# The scan successor is the next flop's SI, or the port buffer of scan_out.
proc is_scan_load {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set output [$inst findITerm Y]
  return [expr {$output ne "NULL" && [llength [[$output getNet] getBTerms]] > 0}]
}

# ============================================================================
# Clustering
# ============================================================================

# Loads are split in two along the longer side of their bounding box, in
# proportion to the flops on each side, until each part has one flop. This
# gives parts of equal size that are compact in both directions.
proc split_loads {loads count} {
  if {$count == 1} {
    return [list $loads]
  }
  set points {}
  foreach load $loads {
    lappend points [list $load {*}[center_of [[lindex $load 0] getInst]]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
  set low_count [expr {$count / 2}]
  set cut [expr {[llength $points] * $low_count / $count}]
  set low [lmap point [lrange $points 0 [expr {$cut - 1}]] {lindex $point 0}]
  set high [lmap point [lrange $points $cut end] {lindex $point 0}]
  return [concat [split_loads $low $low_count] [split_loads $high [expr {$count - $low_count}]]]
}

proc centroid {loads} {
  set x 0
  set y 0
  foreach load $loads {
    lassign [center_of [[lindex $load 0] getInst]] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ============================================================================
# Registers
# ============================================================================

# Weight bank select, slot read select and feature broadcast
set registers [get_cells {feat_bank_q$* slot_read_q*$* feat_data_q*$*}]
if {[llength $registers] != 73} {
  error "clone: expected 73 select and feature registers, found [llength $registers]"
}

# Loads per flop and flops per register were chosen from trial runs. With
# 24 loads per flop the slot read select left the accumulate stage about
# 60 ps short of the others, and 12 pushed one chain to 422 flip-flops. The
# feature bits at 24 already bring another chain to 396. The weight bank
# select is held to 24 flops, which keeps its own chain under the limit.
set loads_per_flop {feat_bank_q 16 slot_read_q 16 feat_data_q 24}
set most_flops 24

# The original and its clones become SDFHx4. SDF cells are kept from the
# resizer, so no later stage can upsize them, and an SDFHx1 left both
# stages within 20 ps of where they started.
set drive 4

# Each part gets its own inverter for the loads of opposite polarity.
set inverter_master [$db findMaster INVx3_ASAP7_75t_L]

proc place_at {inst loads} {
  lassign [centroid $loads] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Slack before is taken for every register ahead of the first change.
set slacks_before {}
foreach register $registers {
  dict set slacks_before [get_full_name $register] [output_slack [sta::sta_to_db_inst $register]]
}

set clones {}
foreach register $registers {
  set original [sta::sta_to_db_inst $register]
  set name [$original getName]
  set slack_before [dict get $slacks_before [get_full_name $register]]
  set root [[$original findITerm QN] getNet]
  lassign [tree_of $root 1] drivers loads

  set scan_loads {}
  set data_loads {}
  foreach load $loads {
    if {[is_scan_load [lindex $load 0]]} {
      lappend scan_loads $load
    } else {
      lappend data_loads $load
    }
  }
  if {[llength $scan_loads] != 1} {
    error "clone: $name has [llength $scan_loads] scan successors"
  }
  set target [dict get $loads_per_flop [regsub {\\?\[.*$|\$_.*$} $name ""]]
  set count [expr {min($most_flops, max(1, ($target / 2 + [llength $data_loads]) / $target))}]
  if {$count == 1} {
    dict set clones $name [list [llength $data_loads] $slack_before {} [list [llength $data_loads]]]
    continue
  }

  # Old tree
  foreach driver $drivers {
    set output [[$driver findITerm Y] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $output
  }
  foreach load $loads {
    [lindex $load 0] disconnect
  }

  # The original keeps the part nearest to it.
  set home [center_of $original]
  set ranked {}
  foreach part [split_loads $data_loads $count] {
    lappend ranked [list [distance [centroid $part] $home] $part]
  }
  set parts [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]

  # Clones, each on the chain after the one before
  set master [$db findMaster [regsub {x[0-9]_} [[$original getMaster] getName] "x${drive}_"]]
  $original swapMaster $master
  set base [regsub {\$_.*$} $name ""]
  set previous $root
  set flops {}
  foreach part $parts {
    if {![llength $flops]} {
      set flop $original
      set flop_name $base
      set net $root
    } else {
      set flop_name "${base}_clone[llength $flops]"
      set flop [odb::dbInst_create $block $master $flop_name]
      foreach pin {D CLK SE} {
        [$flop findITerm $pin] connect [[$original findITerm $pin] getNet]
      }
      [$flop findITerm SI] connect $previous
      set net [odb::dbNet_create $block "${flop_name}_QN"]
      [$flop findITerm QN] connect $net
      place_at $flop $part
    }
    lappend flops $flop
    set previous $net

    set inverse_loads [lsearch -all -inline -index 1 $part 0]
    foreach load [lsearch -all -inline -index 1 $part 1] {
      [lindex $load 0] connect $net
    }
    if {[llength $inverse_loads]} {
      set inverter [odb::dbInst_create $block $inverter_master "${flop_name}_inverter"]
      set inverse [odb::dbNet_create $block "${flop_name}_inverse"]
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $inverse
      foreach load $inverse_loads {
        [lindex $load 0] connect $inverse
      }
      place_at $inverter $inverse_loads
    }
  }
  [lindex $scan_loads 0 0] connect $previous

  dict set clones $name [list [llength $data_loads] $slack_before [lrange $flops 1 end] [lmap part $parts {llength $part}]]
}

# ============================================================================
# Legal placement and repair
# ============================================================================

global_connect
detailed_placement
estimate_parasitics -placement

# The clones add SE loads to the scan enable tree, which the resizer leaves
# alone while scan_en is held by case analysis. The hold is lifted for the
# repair and put back for the report.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# ============================================================================
# Report
# ============================================================================

set lines {}
lappend lines "Clone list, setup slack at SS through the register's output (ps)"
lappend lines [format "  %-24s %6s %8s %7s %8s  %s" register loads "slack" flops "slack" "loads per flop"]
lappend lines [format "  %-24s %6s %8s %7s %8s" "" "" before after after]
dict for {name entry} $clones {
  lassign $entry loads slack_before added sizes
  set slack_after [output_slack [$block findInst $name]]
  foreach clone $added {
    set slack_after [expr {min($slack_after, [output_slack $clone])}]
  }
  lappend lines [format "  %-24s %6d %8.1f %7d %8.1f  %s" [string map {\\ {}} [regsub {\$_.*$} $name ""]] \
    $loads $slack_before [expr {[llength $added] + 1}] $slack_after [join $sizes " "]]
}

set stage_after [stage_slacks]
lappend lines "" "Worst setup slack by stage at SS (ps)"
lappend lines [format "  %-6s %8s %8s" stage before after]
dict for {stage slack} $stage_before {
  lappend lines [format "  %-6s %8.1f %8.1f" $stage $slack [dict get $stage_after $stage]]
}
foreach {label values} [list before $stage_before after $stage_after] {
  set slacks [dict values $values]
  lappend spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
}
lappend lines [format "  %-6s %8.1f %8.1f" spread {*}$spread]

set report_file [setting CLONE_REPORT build/sct_tile/reports/3_5_clone.rpt]
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# ============================================================================
# Checks
# ============================================================================

set far [report_tap_distance 30]
set broken [trace_scan_chains scan_in scan_out 400]
if {$far || $broken} {
  error "clone: $far cells beyond the tap distance, $broken faulty chains"
}

write_db [setting CLONE_OUTPUT build/sct_tile/3_5_clone.odb]

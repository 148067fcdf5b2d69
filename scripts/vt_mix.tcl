# ============================================================================
# vt_mix.tcl: SLVT share of the standard cells of the macro
# ============================================================================

source [file join [file dirname [info script]] sta_common.tcl]

::check::run "VT MIX" {
  set options [::check::options {
    tile build/sct_tile/6_final.odb
    top  build/hoya_sct/6_final.odb
  } $argv]

  # Specification's limit on the SLVT share of the cells (%)
  set share_limit 25.0

  # ==========================================================================
  # Cell counts by level
  # ==========================================================================

  # Fill, tap and decap cells have no signal pin. They are counted apart
  # and left out of the share, because they hold no logic whose threshold
  # voltage the flow chooses, and the filler stage places both flavors to
  # fill whatever area is left.
  proc count_cells {block} {
    set counts {LVT 0 RVT 0 SLVT 0 physical 0 physical_slvt 0}
    set macros {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock]} {
        dict incr macros $name
        continue
      }
      set signal 0
      foreach pin [$master getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} {
          set signal 1
          break
        }
      }
      if {!$signal} {
        dict incr counts physical
        if {[string match *_ASAP7_75t_SL $name]} {
          dict incr counts physical_slvt
        }
        continue
      }
      if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix]} {
        error "[$block getName]: cell $name is of no known threshold flavor"
      }
      dict incr counts [dict get {R RVT L LVT SL SLVT} $suffix]
    }
    return [list $counts $macros]
  }

  proc open_block {path what} {
    set database [odb::dbDatabase_create]
    odb::read_db $database [::check::need_file $path $what]
    set chip [$database getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
      error "$path holds no design"
    }
    return [$chip getBlock]
  }

  set tile [open_block [dict get $options tile] "tile database"]
  set top  [open_block [dict get $options top] "top database"]
  lassign [count_cells $tile] tile_counts tile_macros
  lassign [count_cells $top] top_counts top_macros

  set tile_name [$tile getName]
  if {![dict exists $top_macros $tile_name]} {
    error "the top [$top getName] holds no instance of $tile_name"
  }
  set copies [dict get $top_macros $tile_name]

  # ==========================================================================
  # Report
  # ==========================================================================

  set macro_counts {}
  foreach flavor {LVT RVT SLVT physical physical_slvt} {
    dict set macro_counts $flavor [expr {[dict get $top_counts $flavor] + $copies * [dict get $tile_counts $flavor]}]
  }

  proc share {counts} {
    set logic [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
    if {!$logic} {
      error "no standard cell found"
    }
    return [list $logic [expr {100.0 * [dict get $counts SLVT] / $logic}]]
  }

  puts "tile [dict get $options tile], top [dict get $options top]"
  puts [format "%-22s %9s %9s %9s %9s %9s %7s" level cells LVT RVT SLVT "fill, tap" "SLVT %"]
  foreach {label counts} [list "$tile_name (one)" $tile_counts "[$top getName] own" $top_counts "macro, $copies tiles" $macro_counts] {
    lassign [share $counts] logic percent
    puts [format "%-22s %9d %9d %9d %9d %9d %7.2f" $label $logic \
      [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] [dict get $counts physical] $percent]
  }
  dict for {name count} $top_macros {
    puts [format "macro instances in the top: %s %d" $name $count]
  }

  lassign [share $macro_counts] logic percent
  set all [expr {$logic + [dict get $macro_counts physical]}]
  puts [format "SLVT share of the macro %.2f%% of %d cells, limit %.0f%%; with fill and tap cells counted, %.2f%% of %d" \
    $percent $logic $share_limit \
    [expr {100.0 * ([dict get $macro_counts SLVT] + [dict get $macro_counts physical_slvt]) / $all}] $all]
  return [expr {$percent <= $share_limit}]
}

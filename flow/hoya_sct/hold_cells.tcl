# ============================================================================
# hold_cells.tcl: hold repair by delay cells at the endpoints
# ============================================================================
# Sourced by the global route stage and the hold ECO stage. Each endpoint
# whose hold slack at SS or FF is below the margin gets a delay cell in
# front of its pin, chosen from one timing report and put at the pin, with
# no routing in between. The passes repeat on the endpoints still below
# the margin, so that a chain grows one cell a pass. The new nets have no
# parasitics until they are routed, which a cell beside its load hardly
# changes. The resizer's own hold repair is not used after routing starts:
# it routes every changed net globally again after each buffer, and 1,496
# endpoints had taken over an hour with no end in sight (run top-g2).

# Hold margin and the setup slack that a delay cell must leave, in ps. Run
# rel-1 lost 66 ps of hold at FF between global route and sign-off, most of
# it in the tile tree's routed spread, which the clock layers now hold. The
# margin of 20 ps is for the rest until a run measures it.
set hold_margin 20.0
set setup_guard 20.0
set hold_passes 4

# Delay cells, the smallest first, with their delay in ps into a load of
# 0.72 fF from a 10 ps slew, read from the platform's LVT Liberty tables:
# the rising arc at FF and SS for hold, and the falling arc at SS, the
# longer, for the setup room that a cell takes.
set delay_cells {
  HB1xp67_ASAP7_75t_L {FF 12.5 SS 22.1 setup 23.3}
  HB2xp67_ASAP7_75t_L {FF 18.2 SS 32.3 setup 38.0}
  HB3xp67_ASAP7_75t_L {FF 24.5 SS 43.6 setup 54.8}
  HB4xp67_ASAP7_75t_L {FF 31.6 SS 56.1 setup 73.5}
}

# Hold slack in ps at each corner of every endpoint below the margin:
# dict name -> {pin PIN FF slack SS slack}. Hold is read with scan_en free.
proc hold_misses {margin} {
  set misses {}
  foreach corner {FF SS} {
    foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max [expr {$margin * 1e-12}]] {
      set pin [$end pin]
      set name [get_full_name $pin]
      dict set misses $name pin $pin
      dict set misses $name $corner [picoseconds [$end slack]]
    }
  }
  return $misses
}

# Setup slack in ps at SS of the pins, with scan_en free, so that a shift
# path counts as much as a functional one: dict name -> slack. A pin with
# no setup check is left out.
proc setup_slacks {pins} {
  set slacks {}
  if {[llength $pins] == 0} {
    return $slacks
  }
  foreach end [find_timing_paths -path_delay max -scenes SS -to $pins -group_path_count 1000000 \
                 -endpoint_path_count 1] {
    dict set slacks [get_full_name [$end pin]] [picoseconds [$end slack]]
  }
  return $slacks
}

# The smallest delay cell that covers both corners' need, or the largest
# that the setup room allows; "" when none fits.
proc pick_delay_cell {need_ff need_ss setup_room} {
  set fitting ""
  dict for {cell delay} $::delay_cells {
    if {[dict get $delay setup] > $setup_room} {
      break
    }
    set fitting $cell
    if {[dict get $delay FF] >= $need_ff && [dict get $delay SS] >= $need_ss} {
      return $cell
    }
  }
  return $fitting
}

set hold_cell_count 0

# Inserts delay cells named PREFIX_N; returns how many. Endpoints that are
# ports, or that have no setup room, are listed and left.
proc insert_delay_cells {prefix} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set inserted 0
  set no_room {}
  set ports {}
  for {set pass 1} {$pass <= $::hold_passes} {incr pass} {
    set misses [hold_misses $::hold_margin]
    if {[dict size $misses] == 0} {
      break
    }
    set pins {}
    dict for {name slacks} $misses {
      set pin [dict get $slacks pin]
      if {![$pin is_top_level_port]} {
        lappend pins $pin
      } else {
        dict set ports $name 1
        dict unset misses $name
      }
    }
    set setup [setup_slacks $pins]
    # The caller may name the parasitics that the new nets take while the
    # cells go in; the misses and the setup room above are read first, on
    # the parasitics in force when the proc is called.
    if {[info exists ::hold_insert_parasitics]} {
      est::set_parasitics_src $::hold_insert_parasitics
    }
    set pass_count 0
    dict for {name slacks} $misses {
      set pin [dict get $slacks pin]
      set need_ff [expr {[dict exists $slacks FF] ? $::hold_margin - [dict get $slacks FF] : 0.0}]
      set need_ss [expr {[dict exists $slacks SS] ? $::hold_margin - [dict get $slacks SS] : 0.0}]
      set room 1e6
      if {[dict exists $setup $name]} {
        set room [expr {[dict get $setup $name] - $::setup_guard}]
      }
      set cell [pick_delay_cell $need_ff $need_ss $room]
      if {$cell eq ""} {
        dict set no_room $name [format "hold FF %.1f SS %.1f, setup %.1f ps" \
          [expr {$::hold_margin - $need_ff}] [expr {$::hold_margin - $need_ss}] [expr {$room + $::setup_guard}]]
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [$inst getLocation] x y
      }
      incr ::hold_cell_count
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_$::hold_cell_count -net_name ${prefix}_net_$::hold_cell_count
      incr pass_count
    }
    puts [format "hold_cells: pass %d: %d endpoints below %.0f ps, %d cells inserted" \
      $pass [dict size $misses] $::hold_margin $pass_count]
    incr inserted $pass_count
    if {$pass_count == 0} {
      break
    }
  }
  dict for {name reason} $no_room {
    puts "hold_cells: no setup room for a delay cell at $name ($reason)"
  }
  foreach name [dict keys $ports] {
    puts "hold_cells: $name is a port, left alone"
  }
  return $inserted
}

# ============================================================================
# check_macro_views.tcl: macro LEF and models against the routed top
# ============================================================================

source [file join [file dirname [info script]] sta_common.tcl]

namespace eval ::views {}

# ============================================================================
# Port timing
# ============================================================================

# The stream ports are timed from the clock pin with a zero delay outside,
# no derate and no uncertainty, as write_timing_model sees them. The slack
# at a port is then the worst over every register that it reaches: setup
# is the period less the setup slack, hold the negated hold slack, and
# clock-to-output the period less the output's setup slack (late) or its
# hold slack (early).
proc ::views::constrain {options} {
  set_cmd_units -time ps -capacitance fF
  create_clock -name clk -period [dict get $options period] [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set_input_transition [dict get $options transition] [all_inputs]
  set_case_analysis 0 [get_ports scan_en]

  set inputs  {}
  set outputs {}
  foreach port [get_ports [dict get $options ports]] {
    switch [get_property $port direction] {
      input  { lappend inputs $port }
      output { lappend outputs $port }
    }
  }
  if {![llength $inputs] || ![llength $outputs]} {
    error "no stream inputs or outputs match [dict get $options ports]"
  }
  set_input_delay  0 -clock clk $inputs
  set_output_delay 0 -clock clk $outputs
  set_load [dict get $options load] $outputs
  return [list $inputs $outputs]
}

# One line a port and kind: port, kind, rise, fall (ps)
proc ::views::measure {inputs outputs file} {
  set period [get_property [get_clocks clk] period]
  set handle [open $file w]
  foreach port $inputs {
    foreach {kind property} {setup slack_max hold slack_min} {
      set rise [get_property $port ${property}_rise]
      set fall [get_property $port ${property}_fall]
      if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e6 || abs($fall) > 1e6} {
        error "[get_name $port] has no $kind path"
      }
      if {$kind eq "setup"} {
        puts $handle [format "%s setup %.2f %.2f" [get_name $port] [expr {$period - $rise}] [expr {$period - $fall}]]
      } else {
        puts $handle [format "%s hold %.2f %.2f" [get_name $port] [expr {-$rise}] [expr {-$fall}]]
      }
    }
  }
  foreach port $outputs {
    set late [lmap edge {rise fall} {get_property $port slack_max_$edge}]
    set early [lmap edge {rise fall} {get_property $port slack_min_$edge}]
    foreach value [concat $late $early] {
      if {![string is double -strict $value] || abs($value) > 1e6} {
        error "[get_name $port] has no clocked path"
      }
    }
    puts $handle [format "%s late %.2f %.2f" [get_name $port] {*}[lmap value $late {expr {$period - $value}}]]
    puts $handle [format "%s early %.2f %.2f" [get_name $port] {*}$early]
  }
  close $handle
}

# port -> kind -> {rise fall}
proc ::views::read_figures {file} {
  set handle [open [::check::need_file $file "port timing"]]
  set figures {}
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
      close $handle
      error "unparsed line in $file: $line"
    }
    lassign $line port kind rise fall
    dict set figures $port $kind [list $rise $fall]
  }
  close $handle
  return $figures
}

# ============================================================================
# Delivered SDC
# ============================================================================

# Worst setup and hold slack of the paths from the inputs and of those to
# the outputs, with the port of each, and every clock's period and state.
proc ::views::port_slacks {file} {
  set handle [open $file w]
  foreach clock [all_clocks] {
    puts $handle [format "clock %s %.4f %s" [get_name $clock] [::check::ps [$clock period]] \
      [expr {[$clock is_propagated] ? "propagated" : "ideal"}]]
  }
  foreach {group direction ports} [list inputs -from [all_inputs -no_clocks] outputs -to [all_outputs]] {
    foreach {check side} {setup max hold min} {
      set worst {}
      foreach end [find_timing_paths $direction $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [::check::ps [$end slack]]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set port [expr {$group eq "inputs" ? [get_property $end startpoint] : [$end pin]}]
          set worst [list $slack [get_full_name $port]]
        }
      }
      if {$worst eq "" || abs([lindex $worst 0]) > 1e6} {
        error "no constrained $check path at the $group"
      }
      puts $handle [format "%s %s %.4f %s" $group $check {*}$worst]
    }
  }
  close $handle
}

# clocks: name -> {period state}; slacks: "group check" -> {slack port}
proc ::views::read_slacks {file} {
  set handle [open [::check::need_file $file "port slacks"]]
  set clocks {}
  set slacks {}
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]]} {
      close $handle
      error "unparsed line in $file: $line"
    }
    if {[lindex $line 0] eq "clock"} {
      dict set clocks [lindex $line 1] [lrange $line 2 3]
    } else {
      dict set slacks [lrange $line 0 1] [lrange $line 2 3]
    }
  }
  close $handle
  if {![dict size $clocks] || [dict size $slacks] != 4} {
    error "$file holds [dict size $clocks] clocks and [dict size $slacks] of 4 slacks"
  }
  return [list $clocks $slacks]
}

# ============================================================================
# Sessions
# ============================================================================

# A session is a fresh tool that sources this script with its own argv.
proc ::views::session {program options session log} {
  set arguments [dict replace $options session $session]
  set commands "[list set argv [concat {*}[lmap {key value} $arguments {list -$key $value}]]]\n"
  append commands [list source [info script]]
  set failed [catch {exec $program -no_init -no_splash -threads [dict get $options threads] -exit << $commands 2>@1} output]
  set handle [open $log w]
  puts $handle $output
  close $handle
  return [expr {!$failed}]
}

# ============================================================================
# LEF against the database
# ============================================================================

# Union of boxes covers the rectangle, by slabs between the boxes' x edges
proc ::views::covers {boxes width height} {
  set edges [list 0 $width]
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -integer -unique $edges]
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    if {$left >= $width || $right <= 0} {
      continue
    }
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set spans [lsort -integer -index 0 $spans]
    set reached 0
    foreach span $spans {
      lassign $span y0 y1
      if {$y0 > $reached} {
        break
      }
      set reached [expr {max($reached, $y1)}]
    }
    if {$reached < $height} {
      return 0
    }
  }
  return 1
}

proc ::views::box_list {boxes} {
  return [lsort [lmap box $boxes {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
}

proc ::views::check_lef {options} {
  read_db [::check::need_file [dict get $options odb] "routed database"]
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set lef   [::check::need_file [dict get $options lef] "LEF"]
  read_lef -library $lef
  set master [[ord::get_db] findMaster hoya_sct]
  if {$master eq "NULL" || $master eq ""} {
    error "$lef has no macro hoya_sct"
  }
  set faults 0

  # Outline
  set size [list [$master getWidth] [$master getHeight]]
  set outline [list [$die dx] [$die dy]]
  lassign [$master getOrigin] origin_x origin_y
  if {$size ne $outline || [$die xMin] != 0 || [$die yMin] != 0 || $origin_x != 0 || $origin_y != 0} {
    puts "FAIL  outline: LEF $size at ($origin_x $origin_y), database $outline from ([$die xMin] [$die yMin]) (dbu)"
    incr faults
  } else {
    puts [format "pass  outline: %.3f x %.3f um" {*}[lmap value $size {expr {$value / 1000.0}}]]
  }

  # Pins: name, use, direction and every shape
  set pin_faults 0
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[box_list [$mpin getGeometry]]
    }
    dict set pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
  }
  set sides {}
  set checked 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      lappend shapes {*}[box_list [$bpin getBoxes]]
    }
    set expected [list [$bterm getSigType] [$bterm getIoType] [lsort $shapes]]
    if {![dict exists $pins $name]} {
      puts "FAIL  pin $name: not in the LEF"
      incr pin_faults
      continue
    }
    if {[dict get $pins $name] ne $expected} {
      puts "FAIL  pin $name: LEF [dict get $pins $name], database $expected"
      incr pin_faults
    }
    dict unset pins $name
    incr checked

    # Pin map by edge and layer, for the record
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      set side [expr {$x0 == 0 ? "west" : $x1 == [$die xMax] ? "east" : $y0 == 0 ? "south" : $y1 == [$die yMax] ? "north" : "face"}]
      dict lappend sides "$side $layer" [regsub {\[\d+\]$} $name {}]
    }
  }
  foreach name [dict keys $pins] {
    puts "FAIL  pin $name: in the LEF only"
    incr pin_faults
  }
  if {!$pin_faults} {
    puts "pass  pins: $checked of $checked equal in name, use, direction, layer and shape"
  }
  incr faults $pin_faults

  # Obstructions and supply pins cover every layer up to the highest one
  # that the database uses
  set width  [$die dx]
  set height [$die dy]
  set covered {}
  foreach box [$master getObstructions] {
    dict lappend covered [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict lappend covered [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set top 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          set top [expr {max($top, [$layer getRoutingLevel])}]
        }
      }
    }
  }
  set open {}
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top} {
      continue
    }
    set name [$layer getName]
    lappend layers $name
    set boxes [expr {[dict exists $covered $name] ? [dict get $covered $name] : {}}]
    if {![covers $boxes $width $height]} {
      lappend open $name
    }
  }
  if {[llength $open]} {
    puts "FAIL  obstructions: the outline is partly open on [join $open {, }]"
    incr faults
  } else {
    puts "pass  obstructions: obstructions and supply pins cover the outline on [join $layers {, }]"
  }

  dict for {key names} $sides {
    set counts {}
    foreach name $names {
      dict incr counts $name
    }
    lassign $key side layer
    set place [expr {$side eq "face" ? "over the die" : "on the $side edge"}]
    puts "      pins $place, $layer: [join [lmap {name count} $counts {string cat $name " " $count}] {, }]"
  }
  return [expr {$faults == 0}]
}

# ============================================================================
# Checks
# ============================================================================

::check::run "CHECK MACRO VIEWS" {
  set options [::check::options {
    views      build/macro_views
    lef        {}
    liberty    {}
    odb        build/hoya_sct/6_final.odb
    netlist    build/hoya_sct/6_final.v
    parasitics build/signoff/hoya_sct/parasitics
    tile_views build/views
    corners    {SS TT FF}
    modes      {func constraints/hoya_sct.func.sdc shift constraints/hoya_sct.shift.sdc}
    sdc_dir    {}
    sdc_tolerance 0.01
    ports      {vox_* wgt_* drain_*}
    period     1000
    transition 20
    load       5
    tolerance  5
    work       build/checks/macro_views
    threads    1
    session    {}
  } $argv]

  set views [dict get $options views]
  if {[dict get $options lef] eq ""} {
    dict set options lef $views/hoya_sct.lef
  }
  foreach corner [dict get $options corners] {
    if {![dict exists [dict get $options liberty] $corner]} {
      dict set options liberty $corner $views/hoya_sct_$corner.lib
    }
  }
  if {[dict get $options sdc_dir] eq ""} {
    dict set options sdc_dir $views
  }
  set work [dict get $options work]
  file mkdir $work
  lassign [dict get $options session] role corner mode

  # ==========================================================================
  # The LEF, in openroad
  # ==========================================================================

  if {$role eq "lef"} {
    exit [expr {[::views::check_lef $options] ? 0 : 1}]
  }

  # ==========================================================================
  # The routed top at one corner, in openroad
  # ==========================================================================

  if {$role eq "reference"} {
    ::check::read_kit_liberty $corner [::check::flavors_of [list [dict get $options netlist]]] $work/liberty
    ::check::read_sram_liberty
    read_liberty [::check::need_file [dict get $options tile_views]/sct_tile_$corner.lib "tile $corner view"]
    read_db [::check::need_file [dict get $options odb] "routed database"]
    lassign [::views::constrain $options] inputs outputs
    ::check::read_parasitics [::check::need_file [dict get $options parasitics]/$corner.spef "$corner parasitics"]
    if {[::check::unannotated]} {
      error "unannotated nets in the routed top at $corner"
    }
    ::views::measure $inputs $outputs $work/reference_$corner.txt
    exit 0
  }

  # ==========================================================================
  # The Liberty of one corner, instantiated alone, in sta
  # ==========================================================================

  if {$role eq "model"} {
    set liberty [::check::need_file [dict get [dict get $options liberty] $corner] "$corner model"]
    read_liberty $liberty
    set cell [get_lib_cells -quiet */hoya_sct]
    if {[llength $cell] != 1} {
      error "$liberty has no single cell hoya_sct"
    }

    # A wrapper with the cell's ports, bus for bus
    set names {}
    set declarations {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      set name [get_name $port]
      set range ""
      if {[$port is_bus]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend bits [regsub {.*\[(\d+)\]$} [get_name [$members next]] {\1}]
        }
        $members finish
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
      }
      lappend names $name
      lappend declarations "  [get_property $port direction] $range$name;"
    }
    $ports finish
    set wrapper $work/model_$corner.v
    set handle [open $wrapper w]
    puts $handle "module hoya_sct_model ([join $names {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  hoya_sct u_macro ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
    puts $handle "endmodule"
    close $handle

    read_verilog $wrapper
    link_design hoya_sct_model
    lassign [::views::constrain $options] inputs outputs
    ::views::measure $inputs $outputs $work/model_$corner.txt
    exit 0
  }

  # ==========================================================================
  # The project's SDC of one mode and corner, as at sign-off, in openroad
  # ==========================================================================

  if {$role eq "constraints"} {
    ::check::read_kit_liberty $corner [::check::flavors_of [list [dict get $options netlist]]] $work/liberty
    ::check::read_sram_liberty
    read_liberty [::check::need_file [dict get $options tile_views]/sct_tile_$corner.lib "tile $corner view"]
    read_db [::check::need_file [dict get $options odb] "routed database"]
    set spef [::check::need_file [dict get $options parasitics]/$corner.spef "$corner parasitics"]
    ::check::read_parasitics $spef
    ::check::constrain [list [::check::need_file [dict get [dict get $options modes] $mode] "$mode constraints"]] \
      [list ::check::read_parasitics $spef]
    if {[::check::unannotated]} {
      error "unannotated nets in the routed top at $corner"
    }
    ::views::port_slacks $work/constraints_${mode}_$corner.txt
    exit 0
  }

  # ==========================================================================
  # The delivered SDC of one mode and corner, on the views alone, in sta
  # ==========================================================================
  # The session reads no file that the views do not hold, besides the kit's
  # Liberty, and knows no flow variable.

  if {$role eq "delivered"} {
    rename ::source ::views::source
    proc ::source {args} {
      error "the delivered SDC reads another file (source $args)"
    }
    unset -nocomplain ::clock_tree_built
    set sdc     [::check::need_file [dict get $options sdc_dir]/hoya_sct.${mode}_$corner.sdc "delivered $mode SDC at $corner"]
    set spef    [::check::need_file $views/hoya_sct_$corner.spef "$corner parasitics view"]
    set netlist [::check::need_file $views/hoya_sct.v "macro netlist view"]

    ::check::read_kit_liberty $corner [::check::flavors_of [list $netlist]] $work/liberty
    ::check::read_sram_liberty
    read_liberty [::check::need_file $views/tile/sct_tile_$corner.lib "tile $corner view"]
    read_verilog $netlist
    link_design hoya_sct
    read_sdc $sdc

    # Analysis as at sign-off, which the SDC does not carry
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    ::check::read_parasitics $spef
    if {[::check::unannotated]} {
      error "unannotated nets in the netlist view at $corner"
    }
    ::views::port_slacks $work/delivered_${mode}_$corner.txt
    exit 0
  }

  # ==========================================================================
  # Every session, and the comparison
  # ==========================================================================

  set tolerance [dict get $options tolerance]
  puts "views [dict get $options lef] and [join [dict values [dict get $options liberty]] {, }]"
  puts "against [dict get $options odb] with [dict get $options parasitics]/CORNER.spef"
  set passed [::views::session openroad $options lef $work/lef.log]
  set handle [open $work/lef.log]
  puts [string trim [join [lsearch -all -inline -regexp [split [read $handle] \n] {^(pass|FAIL|error|      )}] \n]]
  close $handle
  if {!$passed} {
    puts "FAIL  LEF, see $work/lef.log"
  }

  puts [format "%-5s %-6s %-16s %9s %9s %9s %10s" "" corner "ports, figure" model top difference "at port"]
  foreach corner [dict get $options corners] {
    file delete $work/reference_$corner.txt $work/model_$corner.txt
    set ran 1
    foreach {role program} {reference openroad model sta} {
      if {![::views::session $program $options [list $role $corner] $work/${role}_$corner.log]} {
        puts [format "%-5s %-6s %s session failed, see %s" FAIL $corner $role $work/${role}_$corner.log]
        set ran 0
      }
    }
    if {!$ran} {
      set passed 0
      continue
    }
    set model [::views::read_figures $work/model_$corner.txt]
    set top   [::views::read_figures $work/reference_$corner.txt]
    if {[lsort [dict keys $model]] ne [lsort [dict keys $top]]} {
      error "the $corner model and the routed top time different ports"
    }

    # Worst of each group, and the largest difference between the two
    set groups {}
    dict for {port kinds} $top {
      dict for {kind values} $kinds {
        set group "[regsub {_.*} $port {}]_* $kind"
        if {$kind eq "early"} {
          dict lappend groups $group [list [tcl::mathfunc::min {*}$values] {} {} $port]
          continue
        }
        set model_values [dict get $model $port $kind]
        foreach value $values model_value $model_values {
          dict lappend groups $group [list $value $model_value [expr {abs($model_value - $value)}] $port]
        }
      }
    }
    dict for {group rows} $groups {
      if {[string match "* early" $group]} {
        lassign [lindex [lsort -real -index 0 $rows] 0] value
        puts [format "%-5s %-6s %-16s %9s %9.1f %10s %s" "" $corner $group "-" $value "-" "(no early arc in Liberty)"]
        continue
      }
      lassign [lindex [lsort -real -decreasing -index 0 $rows] 0] value
      lassign [lindex [lsort -real -decreasing -index 1 $rows] 0] - model_value
      lassign [lindex [lsort -real -decreasing -index 2 $rows] 0] - - difference port
      set ok [expr {$difference <= $tolerance}]
      puts [format "%-5s %-6s %-16s %9.1f %9.1f %10.1f %s" [expr {$ok ? "pass" : "FAIL"}] \
        $corner $group $model_value $value $difference $port]
      set passed [expr {$passed && $ok}]
    }
  }
  puts "worst value of each group in ps, difference at most $tolerance ps at every port and edge, sessions logged in $work"

  # Delivered SDCs against the project's, by mode and corner
  set tolerance [dict get $options sdc_tolerance]
  puts ""
  puts "SDCs [dict get $options sdc_dir]/hoya_sct.MODE_CORNER.sdc on the netlist and parasitics views"
  puts [format "%-5s %-6s %-6s %-14s %9s %9s %10s %s" "" mode corner "ports, check" SDC sign-off difference "at port"]
  dict for {mode sdc} [dict get $options modes] {
    foreach corner [dict get $options corners] {
      set ran 1
      foreach {role program} {constraints openroad delivered sta} {
        set log $work/${role}_${mode}_$corner.log
        file delete $work/${role}_${mode}_$corner.txt
        if {![::views::session $program $options [list $role $corner $mode] $log]} {
          set handle [open $log]
          set reason [lindex [regexp -inline -line {^error: .*$} [read $handle]] 0]
          close $handle
          if {$reason eq ""} {
            set reason "no error line"
          }
          puts [format "%-5s %-6s %-6s %s session failed: %s (%s)" FAIL $mode $corner $role $reason $log]
          set ran 0
        }
      }
      if {!$ran} {
        set passed 0
        continue
      }
      lassign [::views::read_slacks $work/constraints_${mode}_$corner.txt] signoff_clocks signoff_slacks
      lassign [::views::read_slacks $work/delivered_${mode}_$corner.txt] clocks slacks

      # Clocks
      dict for {clock figures} $signoff_clocks {
        lassign $figures period
        set ok [expr {[dict exists $clocks $clock] && [lindex [dict get $clocks $clock] 1] eq "propagated"
                      && abs([lindex [dict get $clocks $clock] 0] - $period) <= $tolerance}]
        set seen [expr {[dict exists $clocks $clock] ? [format "%.1f ps, %s" {*}[dict get $clocks $clock]] : "missing"}]
        puts [format "%-5s %-6s %-6s clock %s %s (sign-off %.1f ps, %s)" [expr {$ok ? "pass" : "FAIL"}] \
          $mode $corner $clock $seen {*}$figures]
        set passed [expr {$passed && $ok}]
      }

      # Worst slack of each port group
      dict for {key figures} $signoff_slacks {
        lassign $figures signoff_slack signoff_port
        lassign [dict get $slacks $key] slack port
        set difference [expr {abs($slack - $signoff_slack)}]
        set ok [expr {$difference <= $tolerance}]
        puts [format "%-5s %-6s %-6s %-14s %9.2f %9.2f %10.3f %s" [expr {$ok ? "pass" : "FAIL"}] \
          $mode $corner $key $slack $signoff_slack $difference \
          [expr {$port eq $signoff_port ? $port : "$port (sign-off $signoff_port)"}]]
        set passed [expr {$passed && $ok}]
      }
    }
  }
  puts "worst slack of each port group in ps, difference at most $tolerance ps, clocks propagated, sessions logged in $work"
  return $passed
}

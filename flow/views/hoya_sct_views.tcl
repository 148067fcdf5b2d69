# ============================================================================
# hoya_sct_views.tcl: macro abstract LEF and one timing model
# ============================================================================
# One corner per session. With several corners loaded, OpenSTA gives every
# model the slow corner's clock-to-output.

source [file join [file dirname [info script]] .. .. scripts sta_common.tcl]

set corner   $::env(VIEW_CORNER)
set view_dir $::env(MACRO_VIEWS)
set work_dir $::env(MACRO_VIEWS_WORK)
file mkdir $view_dir $work_dir

# ============================================================================
# Libraries and database
# ============================================================================

::check::read_macro $corner $work_dir

# ============================================================================
# Constraints and parasitics
# ============================================================================

read_sdc [::check::need_file $::env(MACRO_VIEWS_SDC) "views constraints"]
::check::read_parasitics [::check::need_file $::env(MACRO_PARASITICS)/${corner}.spef "$corner parasitics"]
puts "hoya_sct_views: $::env(MACRO_ODB) corner $corner"

# ============================================================================
# Timing model
# ============================================================================

write_timing_model -library_name hoya_sct_${corner} -cell_name hoya_sct \
  $view_dir/hoya_sct_${corner}.lib

if {$corner ne "SS"} {
  exit 0
}

# ============================================================================
# Abstract LEF
# ============================================================================

set lef $view_dir/hoya_sct.lef
write_abstract_lef -bloat_occupied_layers $lef

# The writer's obstructions stop short of the outline on the east edge and
# also cover the M9 supply pins. Every obstructed layer is therefore written
# again over the whole outline, and a layer that holds supply pins only
# between and beyond them.
set block  [ord::get_db_block]
set die    [$block getDieArea]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set width  [expr {[$die dx] / $micron}]
set height [expr {[$die dy] / $micron}]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "hoya_sct_views: the die does not start at the origin"
}

set supply_boxes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getDX] >= [$box getDY]} {
        error "hoya_sct_views: supply pin of [$bterm getName] is not an upright strap"
      }
      dict lappend supply_boxes [[$box getTechLayer] getName] \
        [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $micron}}]
    }
  }
}

set handle [open $lef]
set text [read $handle]
close $handle
if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text section body]} {
  error "hoya_sct_views: no obstructions in $lef"
}

set obstructions "  OBS\n"
foreach {line layer} [regexp -all -inline -line {^\s+LAYER (\S+) ;$} [string range $text {*}$body]] {
  append obstructions "    LAYER $layer ;\n"
  if {![dict exists $supply_boxes $layer]} {
    append obstructions [format "     RECT  0 0 %.3f %.3f ;\n" $width $height]
    continue
  }
  set left 0.0
  foreach strap [lsort -real -index 0 [dict get $supply_boxes $layer]] {
    lassign $strap x0 y0 x1 y1
    if {$x0 > $left} {
      append obstructions [format "     RECT  %.3f 0 %.3f %.3f ;\n" $left $x0 $height]
    }
    if {$y0 > 0} {
      append obstructions [format "     RECT  %.3f 0 %.3f %.3f ;\n" $x0 $x1 $y0]
    }
    if {$y1 < $height} {
      append obstructions [format "     RECT  %.3f %.3f %.3f %.3f ;\n" $x0 $y1 $x1 $height]
    }
    set left $x1
  }
  if {$left < $width} {
    append obstructions [format "     RECT  %.3f 0 %.3f %.3f ;\n" $left $width $height]
  }
}
append obstructions "  END\n"

set text [string replace $text [expr {[lindex $section 0] + 1}] [lindex $section 1] $obstructions]
set handle [open $lef w]
puts -nonewline $handle $text
close $handle

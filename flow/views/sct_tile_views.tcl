# ============================================================================
# sct_tile_views.tcl: tile abstract LEF and one timing model
# ============================================================================
# Writes the Liberty of one corner per session. With two corners loaded,
# OpenSTA gives every model the slow clock-to-output.

set odb      $::env(TILE_ODB)
set spef     $::env(TILE_SPEF)
set sdc      $::env(TILE_SDC)
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $view_dir

# ============================================================================
# Database and libraries
# ============================================================================

source $platform/liberty_suppressions.tcl
read_db $odb

# Threshold flavors present in the database
set flavors {}
foreach lib [[ord::get_db] getLibs] {
  if {[regexp {asap7sc7p5t_28_(SL|L|R)_} [$lib getName] -> flavor]} {
    lappend flavors $flavor
  }
}
if {![llength $flavors]} {
  error "sct_tile_views: no ASAP7 standard-cell library in $odb"
}

foreach flavor [lsort -unique $flavors] {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}VT_${corner}_nldm_*] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}

# ============================================================================
# Constraints and parasitics
# ============================================================================

# With ::timing_views set the SDC leaves out the clock's driving cell,
# which write_timing_model would add to every arc. The budgets stay on the
# ideal edge, because the model replaces them and OpenSTA can fail after an
# input delay with a reference pin is removed.
set ::timing_views 1

# The models are written at set input transitions, and OpenSTA ignores
# set_input_transition on a port that has a driving cell. The SDC's
# set_driving_cell is therefore skipped while the SDC is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_propagated_clock [all_clocks]

# scan_en is freed so that the model keeps its arcs into the scan
# multiplexers and clock gates.
unset_case_analysis [get_ports scan_en]

# A placed tile has no extracted parasitics yet, so its model rests on the
# placement estimate. Only the routed tile's views go to sign-off.
if {$spef eq ""} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef
}
puts "sct_tile_views: $odb corner $corner"

# ============================================================================
# Views
# ============================================================================

# write_timing_model gives scalar checks at one input transition, and the
# first cell behind a pin slows as its edge slows. Setup is taken from a
# model written at the pins' limit and hold from one written at an ideal
# edge, so that both bound every edge the top can deliver.
# The limit stays below the kit's 320 ps, because the tile's own wires add
# up to 0.63 ps before the first cell (rel-1 tile at SS).
set max_slew      300
set data_inputs   [all_inputs -no_clocks]
set library       sct_tile_${corner}
set setup_model   $view_dir/sct_tile_${corner}.setup.lib
set hold_model    $view_dir/sct_tile_${corner}.hold.lib

set_input_transition $max_slew $data_inputs
write_timing_model -library_name $library -cell_name sct_tile $setup_model

set_input_transition 0 $data_inputs
write_timing_model -library_name $library -cell_name sct_tile $hold_model

# ============================================================================
# Merged model
# ============================================================================
# The two models must differ only in the values of input checks. Each pin
# in data_inputs gets the limit after its direction line.

proc read_lines {file} {
  set handle [open $file]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  return $lines
}

set setup_lines [read_lines $setup_model]
set hold_lines  [read_lines $hold_model]
if {[llength $setup_lines] != [llength $hold_lines]} {
  error "sct_tile_views: the models at $max_slew ps and 0 ps differ in length"
}
set limited [lmap port $data_inputs {get_full_name $port}]

set merged  {}
set pin     ""
set check   ""
set limits  0
foreach setup_line $setup_lines hold_line $hold_lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $setup_line -> pin]} {
    set check ""
  } elseif {[regexp {^\s*bus\(} $setup_line]} {
    set pin ""
  } elseif {[regexp {^\s*timing\(\)} $setup_line]} {
    set check ""
  }
  regexp {timing_type : (setup|hold)_} $setup_line -> check

  set line $setup_line
  if {$setup_line ne $hold_line} {
    if {$check eq "" || ![regexp {^\s*values\(} $setup_line]} {
      error "sct_tile_views: the models differ outside the input checks of $pin: $setup_line"
    }
    if {$check eq "hold"} {
      set line $hold_line
    }
  }
  lappend merged $line

  if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin in $limited} {
    lappend merged "${indent}max_transition : $max_slew;"
    incr limits
  }
}
if {$limits != [llength $limited]} {
  error "sct_tile_views: $limits of [llength $limited] inputs got a transition limit"
}

set handle [open $view_dir/sct_tile_${corner}.lib w]
puts $handle [join $merged \n]
close $handle
file delete $setup_model $hold_model

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/sct_tile.lef
}

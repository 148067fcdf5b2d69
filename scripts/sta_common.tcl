# ============================================================================
# sta_common.tcl: shared procs of the project's own timing checks
# ============================================================================

namespace eval ::check {
  variable platform $::env(FLOW_HOME)/platforms/asap7
  variable root     [file normalize [file join [file dirname [info script]] ..]]
}

# ============================================================================
# Options and verdict
# ============================================================================

# Options are given as -name value pairs in argv. An option that the script
# does not know is an error, so a misspelt override never falls back to the
# default in silence.
proc ::check::options {defaults arguments} {
  set values $defaults
  if {[llength $arguments] % 2} {
    error "options come in pairs: $arguments"
  }
  foreach {name value} $arguments {
    set key [string trimleft $name -]
    if {![dict exists $defaults $key]} {
      error "unknown option $name (known: [join [lmap key [dict keys $defaults] {string cat - $key}] {, }])"
    }
    dict set values $key $value
  }
  return $values
}

proc ::check::need_file {path what} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing $what: $path"
  }
  return $path
}

proc ::check::ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# The body runs at the global level. Any error in it ends the check as a
# FAIL with exit 1, so a crash or a missing input never reads as a pass.
proc ::check::run {name body} {
  if {[catch {uplevel #0 $body} result options] == 1} {
    puts "error: $result"
    if {[info exists ::env(CHECK_TRACE)]} {
      puts [dict get $options -errorinfo]
    }
    puts "$name FAIL"
    exit 1
  }
  puts "$name [expr {$result ? {PASS} : {FAIL}}]"
  exit [expr {$result ? 0 : 1}]
}

# ============================================================================
# Liberty
# ============================================================================

# The kit's five files of one flavor and corner, as the sign-off reads them.
# The RVT FF folder holds a second SIMPLE file (250407), which is not read.
set ::check::kit_parts {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}

proc ::check::flavors_of {files} {
  set text ""
  foreach file $files {
    set handle [open $file]
    append text [read $handle]
    close $handle
  }
  set flavors {}
  foreach {suffix flavor} {R RVT L LVT SL SLVT} {
    if {[regexp "_ASAP7_75t_${suffix}\\M" $text]} {
      lappend flavors $flavor
    }
  }
  if {![llength $flavors]} {
    error "no ASAP7 standard cell in [join $files {, }]"
  }
  return $flavors
}

# A clock gate held open by case analysis passes no rising edge with the
# kit's SEQ Liberty, because the falling arc's condition disables its
# default arc. The condition is removed in a run-time copy, as the sign-off's
# own timing sessions do.
proc ::check::mended_seq {file folder} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$count} {
    return $file
  }
  file mkdir $folder
  set copy [file join $folder [file tail $file]]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

proc ::check::read_kit_liberty {corner flavors folder} {
  variable platform
  variable kit_parts

  # The kit's timing groups on output pins (message 1212) are known and
  # harmless. openroad and sta name the suppressing command differently.
  if {[llength [info commands suppress_message]]} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  foreach flavor $flavors {
    foreach {part end} $kit_parts {
      set file [need_file $platform/lib/NLDM/asap7sc7p5t_${part}_${flavor}_${corner}_nldm_$end "$flavor $corner Liberty"]
      if {$part eq "SEQ"} {
        set file [mended_seq $file $folder]
      }
      read_liberty $file
    }
  }
}

# The fakeram7 views are typical only and serve every corner.
proc ::check::read_sram_liberty {} {
  variable platform
  foreach name {fakeram7_256x256 fakeram7_256x32} {
    read_liberty [need_file $platform/lib/NLDM/$name.lib "$name Liberty"]
  }
}

# Routed macro with its cells, SRAMs and tile view at one corner, as the
# macro views read it
proc ::check::read_macro {corner folder} {
  set netlist [need_file $::env(MACRO_NETLIST) "macro netlist"]
  read_kit_liberty $corner [flavors_of [list $netlist]] $folder/liberty
  read_sram_liberty
  read_liberty [need_file $::env(VIEWS_DIR)/sct_tile_${corner}.lib "tile $corner view"]
  set odb [need_file $::env(MACRO_ODB) "routed macro database"]
  read_db $odb
  return $odb
}

# ============================================================================
# Flat design
# ============================================================================

# The divider is taken from each file, because the sign-off writes '|' where
# a flat layout has slashes inside its names.
proc ::check::read_parasitics {file {path ""}} {
  set handle [open $file]
  set divider /
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
    if {[string match *D_NET* $line]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
  sta::set_path_divider /
}

# Sign-off outputs of a level: OUT/layout/final.v and OUT/parasitics/CORNER.spef
proc ::check::level_files {folder corner} {
  return [list [need_file $folder/layout/final.v "netlist"] \
               [need_file $folder/parasitics/$corner.spef "$corner parasitics"]]
}

# The top is linked from its own netlist and the block's, and each instance
# of the block gets the block's parasitics under its own path. Returns the
# block instances.
proc ::check::load_flat {options corner} {
  set work [dict get $options work]
  lassign [level_files [dict get $options top] $corner] top_netlist top_spef
  set netlists [list $top_netlist]
  set block [dict get $options block]
  if {$block ne ""} {
    lassign [level_files [dict get $options block_dir] $corner] block_netlist block_spef
    lappend netlists $block_netlist
  }

  read_kit_liberty $corner [flavors_of $netlists] $work/liberty
  read_sram_liberty
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design [dict get $options design]

  set instances {}
  set ::check::parasitics [list [list ::check::read_parasitics $top_spef]]
  if {$block ne ""} {
    set instances [get_cells -hierarchical -quiet -filter "ref_name == $block"]
    if {![llength $instances]} {
      error "no instance of $block in [dict get $options design]"
    }
    foreach instance $instances {
      lappend ::check::parasitics [list ::check::read_parasitics $block_spef [get_full_name $instance]]
    }
  }
  reread_parasitics
  return $instances
}

# The top's parasitics end at the block pins and are joined to each block's
# when the block's are read after them. Reading the top's again alone
# leaves every boundary net partly unannotated, so all are read in order.
proc ::check::reread_parasitics {} {
  foreach command $::check::parasitics {
    uplevel #0 $command
  }
}

# The top's own run counts its port budgets from the register nearest the
# mean clock arrival over the top's registers, with the blocks and SRAMs as
# views. In the flat netlist the blocks' flip-flops would count as well and
# move the mean by about 57 ps at SS (run top-t6), so the register is chosen
# here from the top's registers alone and named to the SDC, as the sign-off
# chooses it.
proc ::check::port_reference {blocks} {
  set prefixes [lmap block $blocks {string cat [get_full_name $block] /}]
  create_clock -name port_reference -period 1000 [get_ports clk]
  set_propagated_clock [get_clocks port_reference]
  set latencies [::clock_arrival::latencies]
  if {![dict exists $latencies port_reference]} {
    error "port reference: the clock reaches no register"
  }

  # Registers of the top, as the top's run sees them
  set times {}
  dict for {pin corners} [dict get $latencies port_reference] {
    set name [get_full_name $pin]
    set inside [string match fakeram7_* [get_property [$pin instance] ref_name]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set inside 1
      }
    }
    if {!$inside} {
      dict set times $pin [lindex $corners 1]
    }
  }
  if {![dict size $times]} {
    error "port reference: no register of the top is clocked"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]

  # Nearest the mean, among registers clocked on the rising edge
  set ranked {}
  dict for {pin time} $times {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $rising port_reference]} {
      lappend ranked [list [expr {abs([lindex [dict get $rising port_reference] 1] - $mean)}] $pin]
    }
  }
  set pin [lindex [lsort -real -index 0 $ranked] 0 1]
  puts [format "port reference: %s, mean over %d registers of the top %.1f ps" \
    [get_full_name $pin] [dict size $times] [expr {$mean * 1e12}]]
  delete_clock [get_clocks port_reference]
  return $pin
}

# Constraints as the sign-off applies them: the SDC sourced with the clock
# tree marked built, every clock propagated, on-chip variation, and the
# recovery, removal and clock gating checks enabled.
proc ::check::constrain {sdc_files reread {blocks {}}} {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  if {[llength $blocks]} {
    set ::port_reference [port_reference $blocks]
  }
  foreach file $sdc_files {
    uplevel #0 [list source [need_file $file "constraints"]]
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # Instances with only a typical view take a 10% derate, twice the
  # characterized cells' 5%, as at sign-off.
  set typical_only [get_lib_cells -quiet */fakeram7_*]
  if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late  1.10 -cell_delay $typical_only
  }

  # Once the SDC has asked for an arrival, the timer keeps each net's
  # reduced model, which the SDC's later set_load does not reach. The
  # parasitics are read again.
  uplevel #0 $reread
}

# Drivers whose net has no parasitics, or lacks some of its loads, are
# counted. Any such driver fails the check, because those wires would time
# as zero. A boundary net whose block part is not joined counts as partly
# unannotated.
proc ::check::unannotated {} {
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $text -> whole]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partly]} {
    error "report_parasitic_annotation gave no count: $text"
  }
  return [expr {$whole + $partly}]
}

# ============================================================================
# Sessions
# ============================================================================

# One corner is loaded in each session. A session is a fresh sta that
# sources the script with its own argv. Its output is kept in the log and
# returned, with lines 'figure KEY VALUE' read by the caller.
proc ::check::session {script arguments log threads} {
  file mkdir [file dirname $log]
  set commands [list set argv $arguments]
  append commands "\n" [list source $script]
  set failed [catch {exec sta -no_init -no_splash -threads $threads -exit << $commands 2>@1} output]
  set handle [open $log w]
  puts $handle $output
  close $handle
  if {$failed && ![string match "CHILDSTATUS*" $::errorCode]} {
    error "session $arguments could not run: $output"
  }
  set figures {}
  foreach {line key value} [regexp -all -inline -line {^figure (\S+) (\S+)$} $output] {
    if {![string is double -strict $value]} {
      error "session $arguments printed an unparsed figure: $line"
    }
    dict set figures $key $value
  }
  return [list $failed $figures $output]
}

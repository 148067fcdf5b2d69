# ============================================================================
# balance_round_hold.tcl: deliberate test fault, balance round 2 loses hold
# ============================================================================
# The tile's balance stage is run on the routed database with the hold at FF
# that it reads after round 2 taken as 1 ps under its floor, so that round
# must be undone. The stage's closing check then compares its printed
# figures and report with the database. The stage runs in FAULT_WORK on
# links to build/sct_tile/5_2_route.odb and .spef, so the build's own
# balance database and report are left alone.

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# ============================================================================
# Work folder
# ============================================================================

set root [pwd]
set work [file normalize [setting FAULT_WORK build/faults/balance_round_hold]]
file mkdir $work/build/sct_tile/reports
foreach file {5_2_route.odb 5_2_route.spef} {
  set target [file normalize $root/build/sct_tile/$file]
  if {![file isfile $target]} {
    error "balance_round_hold: $target does not exist"
  }
  lappend links build/sct_tile/$file $target
}
lappend links flow $root/flow constraints $root/constraints
foreach {link target} $links {
  if {![catch {file type $work/$link}]} {
    file delete $work/$link
  }
  file link -symbolic $work/$link $target
}
file delete $work/build/sct_tile/5_3_balance.odb $work/build/sct_tile/reports/5_3_balance.rpt

# ============================================================================
# Hold forced in round 2
# ============================================================================

# The trace removes itself, so a second read of hold in round 2 is the
# database's own.
set forced 0
proc force_hold {name element operation} {
  if {![info exists ::round] || $::round != 2} {
    return
  }
  set read $::hold
  set ::hold [expr {min($::hold_floor, $::hold_before) - 1.0}]
  set ::forced 1
  trace remove variable ::hold write force_hold
  puts [format "balance_round_hold: round 2 reads hold at FF %.1f ps, taken as %.1f ps" $read $::hold]
}
trace add variable ::hold write force_hold

cd $work
source flow/sct_tile/balance.tcl
cd $root

if {!$forced} {
  error "balance_round_hold: the stage never read hold in round 2"
}
puts "balance_round_hold: stage ended, report in $work/build/sct_tile/reports/5_3_balance.rpt"

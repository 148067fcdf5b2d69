# ============================================================================
# macro_views_plain_sdc.tcl: deliberate test fault, delivered SDCs
# ============================================================================
# Writes a faulty SDC for each mode and corner, so that the view check must
# fail on every one of them. FAULT_KIND selects the fault:
#   copy   the project's own SDC, as delivered before the views wrote their
#          own (it reads the sign-off's sdc.tcl and needs ::clock_tree_built)
#   pin    the delivered SDC with the budgets counted from the clk pin
#   ideal  the delivered SDC with clk left ideal
# FAULT_VIEWS, FAULT_MODES, FAULT_CORNERS and FAULT_OUT may name other
# folders or lists. Run from the repository's root with tclsh, then make
# check-macro-views
# CHECK_MACRO_VIEWS_ARGS='-sdc_dir build/checks/macro_views_faults'.

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set kind    [setting FAULT_KIND copy]
set views   [setting FAULT_VIEWS build/macro_views]
set modes   [setting FAULT_MODES {func shift}]
set corners [setting FAULT_CORNERS {SS TT FF}]
set output  [setting FAULT_OUT build/checks/macro_views_faults]

file mkdir $output
foreach mode $modes {
  foreach corner $corners {
    set name hoya_sct.${mode}_$corner.sdc
    if {$kind eq "copy"} {
      file copy -force constraints/hoya_sct.$mode.sdc $output/$name
      puts "macro_views_plain_sdc: constraints/hoya_sct.$mode.sdc copied to $output/$name"
      continue
    }

    set handle [open $views/$name]
    set text [read $handle]
    close $handle
    switch $kind {
      pin {
        set count [regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $text {} text]
      }
      ideal {
        set count [regsub -all -line {^set_propagated_clock .*$} $text {# clock left ideal} text]
      }
      default {
        error "macro_views_plain_sdc: no fault $kind (copy, pin or ideal)"
      }
    }
    if {!$count} {
      error "macro_views_plain_sdc: nothing to change for $kind in $views/$name"
    }
    set handle [open $output/$name w]
    puts -nonewline $handle $text
    close $handle
    puts "macro_views_plain_sdc: $count lines changed ($kind) in $output/$name"
  }
}

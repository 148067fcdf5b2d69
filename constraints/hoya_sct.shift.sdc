# ============================================================================
# hoya_sct.shift.sdc: scan shift mode constraints of the top
# ============================================================================
# Units are the library's: ps and fF.

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram7 macros have a typical view only, so they take twice the
# derate of the characterized cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]

# ============================================================================
# Mode
# ============================================================================

# Shift mode is defined by scan_en high. It selects SI at every scan flop
# and holds every clock gate open, so the chains shift on each edge.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Port electrical environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
# Every port has the same budget in shift mode. Delays count from the mean
# clock arrival at the registers, which is the clock port itself until the
# tree is built.

source /opt/signoff/sdc.tcl
# The flat timing check names the reference register in port_reference,
# chosen over the top's registers alone, as here with the tiles as views.
if {[info exists ::port_reference]} {
  set outside [list -clock clk -reference_pin $::port_reference]
} else {
  set outside [at_mean_arrival clk]
}

set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay  {*}$outside -max 3000 $data_inputs
set_input_delay  {*}$outside -min    0 $data_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min    0 [all_outputs]

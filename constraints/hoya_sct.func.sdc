# ============================================================================
# hoya_sct.func.sdc: functional mode constraints of the top
# ============================================================================
# Units are the library's: ps and fF.

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 1000 [get_ports clk]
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

# Functional mode is defined by scan_en low. It selects D at every scan
# flop and releases the test enable of every clock gate.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port electrical environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
# Delays count from the mean clock arrival at the registers, which is the
# clock port itself until the tree is built.

source /opt/signoff/sdc.tcl
# The flat timing check names the reference register in port_reference,
# chosen over the top's registers alone, as here with the tiles as views.
if {[info exists ::port_reference]} {
  set outside [list -clock clk -reference_pin $::port_reference]
} else {
  set outside [at_mean_arrival clk]
}

# Voxel stream
set vox_inputs  [get_ports {vox_valid vox_data[*] vox_last}]
set vox_outputs [get_ports vox_ready]
set_input_delay  {*}$outside -max 450 $vox_inputs
set_input_delay  {*}$outside -min   0 $vox_inputs
set_output_delay {*}$outside -max 450 $vox_outputs
set_output_delay {*}$outside -min   0 $vox_outputs

# Weight stream
set wgt_inputs  [get_ports {wgt_valid wgt_data[*] wgt_last}]
set wgt_outputs [get_ports wgt_ready]
set_input_delay  {*}$outside -max 550 $wgt_inputs
set_input_delay  {*}$outside -min   0 $wgt_inputs
set_output_delay {*}$outside -max 550 $wgt_outputs
set_output_delay {*}$outside -min   0 $wgt_outputs

# Drain stream
set drain_inputs  [get_ports drain_ready]
set drain_outputs [get_ports {drain_valid drain_data[*] drain_last drain_status}]
set_input_delay  {*}$outside -max 400 $drain_inputs
set_input_delay  {*}$outside -min   0 $drain_inputs
set_output_delay {*}$outside -max 400 $drain_outputs
set_output_delay {*}$outside -min   0 $drain_outputs

# Reset and scan
set other_inputs  [get_ports {rst_n scan_en scan_in[*]}]
set other_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 400 $other_inputs
set_input_delay  {*}$outside -min   0 $other_inputs
set_output_delay {*}$outside -max 400 $other_outputs
set_output_delay {*}$outside -min   0 $other_outputs

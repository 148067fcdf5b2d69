# ============================================================================
# sct_tile.func.sdc: tile constraints, functional mode
# ============================================================================
# Times in ps, capacitances in fF.

# ============================================================================
# Clock clk
# ============================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ============================================================================
# Mode
# ============================================================================

# Shift paths are timed in the shift mode at 10 ns. Holding scan_en low here
# times the capture paths through the scan multiplexers and clock gates.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Port electrical
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

# The clock driver is left out when the tile's timing views are written
# (::timing_views set to 1 before this file is read), because
# write_timing_model adds its delay to every arc of the view.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}

set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Hit, weight and drain select inputs
set_input_delay {*}$outside -max 550 [get_ports {rst_n feat_* wgt_* drain_slot*}]
set_input_delay {*}$outside -min 0   [get_ports {rst_n feat_* wgt_* drain_slot*}]

# Drain buffer word
set_output_delay {*}$outside -max 550 [get_ports drain_data*]
set_output_delay {*}$outside -min 0   [get_ports drain_data*]

# Scan chains
set_input_delay  {*}$outside -max 550 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 550 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]

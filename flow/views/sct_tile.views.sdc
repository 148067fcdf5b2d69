# ============================================================================
# sct_tile.views.sdc: tile clock for writing its timing model
# ============================================================================

create_clock -name clk -period 1000 [get_ports clk]

# No driving cell is set on clk. write_timing_model folds the clock port's
# driver into every arc, which would shift the tile's clock-to-output and
# hold margins as seen from the top.

# ============================================================================
# func.sdc     Tile functional mode at 1.0 GHz
# ============================================================================

# ----------------------------------------------------------------------------
# Compute clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift is off in functional mode: scan flops capture D and the clock gates
# follow their enables
set_case_analysis 0 [get_ports scan_en]

source constraints/mxu_tile/interface.sdc

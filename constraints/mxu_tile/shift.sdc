# ============================================================================
# shift.sdc     Tile scan shift mode at 100 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Compute clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift holds scan enable high: every flop takes its chain input and every
# clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/mxu_tile/interface.sdc

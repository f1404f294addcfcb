# ============================================================================
# implement.sdc     Merged functional and shift timing for the flow
# ============================================================================

# ----------------------------------------------------------------------------
# Compute clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]

# Scan enable is left free, so that the chain paths get setup and hold repair
# at the functional period together with the functional paths. OpenSTA would
# also stop the clock at every gate whose test enable is held high.

source constraints/mxu_tile/interface.sdc

# ============================================================================
# views.sdc     Tile timing model, both modes merged
# ============================================================================

# ----------------------------------------------------------------------------
# Compute clock
# ----------------------------------------------------------------------------

# No driving cell on clk: write_timing_model would count it into every arc,
# and the top drives the pin with its own tree
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# Scan enable is left free, so that the model keeps the scan arcs for the
# top's shift mode

source constraints/mxu_tile/interface.sdc

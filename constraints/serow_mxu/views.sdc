# ============================================================================
# views.sdc     Engine timing model and its check, both modes merged
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# No driving cell on the clock ports and no uncertainty, because the model
# holds margins only and the chip adds its own tree and uncertainty
create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# scan_en and test_mode are left free, so that the model keeps the scan
# arcs and the reset bypass of the shift mode beside the functional paths.
# A margin does not depend on the period, so the shift mode's 10 ns clk
# gives the same arcs.

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

# The names are read by the model check, since OpenSTA reports the
# model's internal clock latency underated
set view_ocv_early 0.95
set view_ocv_late  1.05
set_timing_derate -early $view_ocv_early
set_timing_derate -late  $view_ocv_late

# The SRAM has only a typical view, so it takes 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# The resets are timed as in both mode files, bounded to one compute
# period without clock latency and without hold. Their margins count
# against this bound instead of a clock period.
set view_reset_ports {rst_n ring_rst_n}
set view_reset_delay 1000
set_max_delay $view_reset_delay -ignore_clock_latency -from [get_ports $view_reset_ports]
set_false_path -hold -from [get_ports $view_reset_ports]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Inputs get a transition, not a driving cell, which would override it. The
# view stage and the model check set one for each point of their grids.
# Outputs get no load: a load that was timed before write_timing_model sets
# it aside stays in the delays, and the clock-to-output arcs count it twice.

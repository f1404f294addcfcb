# ============================================================================
# func.sdc     serow_mxu functional mode, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift off, reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set clock_ports [get_ports {clk ring_clk}]
set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has only a typical view, so it takes 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Compute interface, against the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]

set_input_delay  {*}$compute -max 500 [get_ports {act_*}]
set_input_delay  {*}$compute -min 0   [get_ports {act_*}]
set_input_delay  {*}$compute -max 450 [get_ports {wgt_*}]
set_input_delay  {*}$compute -min 0   [get_ports {wgt_*}]
set_input_delay  {*}$compute -max 500 [get_ports out_credit]
set_input_delay  {*}$compute -min 0   [get_ports out_credit]

set_output_delay {*}$compute -max 400 [get_ports {out_valid out_data* out_active}]
set_output_delay {*}$compute -min 0   [get_ports {out_valid out_data* out_active}]

# Scan ports of the compute chains, 0 to 18
set compute_chains   [lrange [lsearch -all [lrepeat 20 x] x] 0 18]
set compute_scan_in  [get_ports [lmap chain $compute_chains {format "scan_in\[%d\]" $chain}]]
set compute_scan_out [get_ports [lmap chain $compute_chains {format "scan_out\[%d\]" $chain}]]
set_input_delay  {*}$compute -max 500 $compute_scan_in
set_input_delay  {*}$compute -min 0   $compute_scan_in
set_output_delay {*}$compute -max 400 $compute_scan_out
set_output_delay {*}$compute -min 0   $compute_scan_out

# With scan_en held at 0 in this mode, a scan input reaches only the scan
# data pins of its chain's first flop or tile (make check-scan-ports), and
# those muxes pass D, so no capture depends on it. The tile's Liberty model
# times its scan_in pins whatever the enable, which made the port wire to
# the far tile row the worst setup path of run e5 (-72.6 ps).
set_false_path -from $compute_scan_in

# ----------------------------------------------------------------------------
# Ring interface
# ----------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update scan_in[19]}]
set_input_delay  {*}$ring -max 5000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 5000 [get_ports {ring_out scan_out[19]}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out scan_out[19]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and ring_rst_n fall at any time against both clocks. A fall reaches
# the synchronizer's clear pins and, through their clear-to-output arcs,
# only the first level of its reset tree (make check-reset-paths), where a
# register that samples it late asserts one edge later, within the minimum
# reset length. The launch at 0 only gives an arrival, bounded to one
# compute period, and there is no hold requirement.
set_input_delay {*}$compute 0 [get_ports rst_n]
set_input_delay {*}$ring    0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# The request enters the compute domain through a two-flop synchronizer.
# Its path is bounded to one compute period, with no hold requirement
# because the synchronizer absorbs any arrival.
set request_sync [get_cells u_config_live.u_request_sync.stage_first_reg]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $request_sync
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync

# The acknowledge and the compute status bits enter the ring domain
# through two-flop synchronizers, bounded and without hold alike.
set ring_syncs [get_cells -regexp {u_config_ring\.(u_acknowledge_sync|g_status_sync\\?\[[0-9]+\\?\]\.u_sync)\.stage_first_reg}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $ring_syncs
set_false_path -hold -from [get_clocks clk] -to $ring_syncs

# The shadow is written with the request and holds still until the
# acknowledge returns, so the compute side samples it at least two
# compute cycles after it settles. Bounded to one compute period, without
# hold.
set shadow [get_cells -regexp {shadow\\?\[[0-9]+\\?\]_reg}]
set_max_delay 1000 -ignore_clock_latency -from $shadow -to [get_clocks clk]
set_false_path -hold -from $shadow -to [get_clocks clk]

# ============================================================================
# route.tcl     serow_mxu routing, fill and final database
# ============================================================================

source flow/top/session.tcl
set_thread_count $kit_threads
source flow/top/htree.tcl
top_open 4_cts
set block [ord::get_db_block]
set ::clock_tree_built 1
top_read_sdc func
set_propagated_clock [all_clocks]
kit_set_rc
top_dont_use

# The kit gives M8 and M9 no resistance, which stops the supply analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals on M2 to M7, so that the broadcast crosses the tiles on M6 and M7;
# M1 carries the cell pins and the rails, M8 and M9 the supply mesh
set_routing_layers -signal M2-M7 -clock M4-M7

# M6 and M7 keep a tenth of their tracks in reserve, not a quarter. They
# carry no cell pins and cross the tiles and SRAMs, where M6 is the only
# horizontal layer. With a quarter, ten congestion rounds left 945
# overflows; with a tenth, 188.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# The tree builder's double-spaced rules come off the clock nets. With them,
# seven rounds of about a minute each had not cleared the overflow.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $top_out/reports/5_congestion.rpt

# ----------------------------------------------------------------------------
# Clock padding and hold repair on global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
top_report 5_1_grt
top_clock_report $top_out/reports/5_1_grt_clock.txt

# ----------------------------------------------------------------------------
# Early flops
# ----------------------------------------------------------------------------

# Some flops hang on an inner buffer of a gate's tree, beside its next
# level, and land up to 115 ps before the latest (run e5, placement
# parasitics). Every flop more than 60 ps early on global-route parasitics
# gets delay buffers at its own clock pin, up to 35 ps under the latest.
set latest 0.0
set early {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  set late [expr {[dict get $corners ss] * 1e12}]
  set latest [expr {max($latest, $late)}]
  dict set early [string map {\\ {}} [get_full_name [$pin instance]]] $late
}

global_route -start_incremental
set padded 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $early $name]} continue
  set late [dict get $early $name]
  set count [expr {int(($latest - 35.0 - $late) / 24.0)}]
  if {$late > $latest - 60.0 || $count <= 0} continue
  set root [$inst findITerm CLK]
  lassign [htree_box_um [$root getBBox]] x y - -
  set net [$root getNet]
  $root disconnect
  for {set i 0} {$i < $count} {incr i} {
    set net [htree_buffer clk_pad_sink_[incr padded] BUFx2_ASAP7_75t_R $net $x $y]
  }
  $root connect $net
  puts [format "early flop %s at %.1f ps: %d delay buffers" [$inst getName] $late $count]
}
puts [format "latest flop at %.1f ps, %d delay buffers at early flops" $latest $padded]

# Setup on the worst paths, then hold with few buffers (3% of the cells).
# Design repair on this incremental route had not finished the first of
# 81,471 nets after 15 minutes (run e5) and is left out.
repair_timing -setup -setup_margin 0 -max_passes 40 -skip_last_gasp
catch {repair_timing -hold -hold_margin 0 -max_buffer_percent 3} message
puts $message
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $top_out/reports/5_congestion_incremental.rpt

estimate_parasitics -global_routing
top_report 5_2_grt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $top_out/reports/5_route_drc.rpt -verbose 1 -droute_end_iter 40

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only, since a decap added over routed wires can break
# spacing. Each Vt has its own, because a gap takes its neighbours' implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Checkpoint, netlist and parasitics
# ----------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches
write_db      $top_out/5_route.odb
write_db      $top_out/final.odb
write_def     $top_out/final.def
write_verilog $top_out/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $top_out/final.spef
read_spef $top_out/final.spef

top_report 5_route
top_clock_report $top_out/reports/5_route_clock.txt

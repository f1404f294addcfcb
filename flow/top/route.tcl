# ============================================================================
# route.tcl     serow_mxu detailed route and fill
# ============================================================================

source flow/top/session.tcl
set_thread_count $top_threads
top_open 5_1_grt
set block [ord::get_db_block]
set ::clock_tree_built 1
top_read_sdc func
set_propagated_clock [all_clocks]
kit_set_rc
top_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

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
# Checkpoint and parasitics
# ----------------------------------------------------------------------------

write_db $top_out/5_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $top_out/5_route.spef
read_spef $top_out/5_route.spef

top_report 5_route
top_clock_report $top_out/reports/5_route_clock.txt

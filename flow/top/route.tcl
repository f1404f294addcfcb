# ============================================================================
# route.tcl     serow_mxu routing, fill and final database
# ============================================================================

source flow/top/session.tcl
top_open 4_cts
set ::clock_tree_built 1
top_read_sdc func
set_propagated_clock [all_clocks]
kit_set_rc
top_dont_use

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals on M2 to M7, so that the broadcast crosses the tiles on M6 and M7;
# M1 carries the cell pins and the rails, M8 and M9 the supply mesh
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_iterations 30 \
  -congestion_report_file $top_out/reports/5_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
top_report 5_1_grt

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental -congestion_report_file $top_out/reports/5_congestion_incremental.rpt

estimate_parasitics -global_routing
top_report 5_2_grt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $top_out/reports/5_route_drc.rpt -verbose 1

# Plain fillers only: a decap added over routed wires can break spacing
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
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

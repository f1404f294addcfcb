# ============================================================================
# route.tcl     Global and detailed routing, fill and final netlist
# ============================================================================

source flow/common/kit.tcl
source flow/tile/report.tcl
set_thread_count $kit_threads
set out build/mxu_tile

kit_read_corners {L R SL}
read_db $out/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/mxu_tile/implement.sdc
set_propagated_clock [all_clocks]
kit_set_rc
set_dont_use $kit_dont_use

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals on M2 to M5; M1 carries the cell pins and the rails
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $out/reports/6_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# Routed wires are longer than the placement estimate, so setup is repaired
# once more here, and hold after it; the incremental route follows the moves
estimate_parasitics -global_routing
tile_report $out/reports/6_1_grt.txt "global route, before repair"

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 55
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/6_congestion_incremental.rpt

estimate_parasitics -global_routing
tile_report $out/reports/6_2_grt.txt "global route, repaired"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $out/reports/6_route_drc.rpt -verbose 1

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
write_db      $out/final.odb
write_def     $out/final.def
write_verilog $out/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef

tile_report $out/reports/6_route.txt "routed, extracted"
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $out/reports/6_route_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 >> $out/reports/6_route_paths.txt

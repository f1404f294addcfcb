# ============================================================================
# cts.tcl     Clock tree, timing and hold repair at both corners
# ============================================================================

source flow/common/kit.tcl
source flow/tile/report.tcl
set_thread_count $kit_threads
set out build/mxu_tile

kit_read_corners {L R SL}
read_db $out/4_place.odb
read_sdc constraints/mxu_tile/implement.sdc
kit_set_rc
set_dont_use $kit_dont_use
set_routing_layers -signal M2-M5 -clock M4-M5

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One tree from the south clock pin; the gated nets behind the clock gates
# get subtrees of their own, balanced with the free branch. LVT buffers keep
# the insertion delay inside the tile's share of the budget.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr none

detailed_placement

# ----------------------------------------------------------------------------
# Port budgets after the tree
# ----------------------------------------------------------------------------

# Port delays count from the mean arrival at the registers, which only the
# built tree gives, so the constraints are read again now
set ::clock_tree_built 1
read_sdc constraints/mxu_tile/implement.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair, slow and fast corner together
# ----------------------------------------------------------------------------

# The setup margin lifts the mul and tree stages towards the acc stage, so
# that the stage slacks stay within 120 ps of each other
repair_timing -setup -setup_margin 55
repair_timing -hold -hold_margin 15
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Checkpoint and report
# ----------------------------------------------------------------------------

write_db $out/5_cts.odb

estimate_parasitics -placement
tile_report $out/reports/5_cts.txt "clock tree, setup and hold repaired"
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $out/reports/5_cts_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 >> $out/reports/5_cts_paths.txt

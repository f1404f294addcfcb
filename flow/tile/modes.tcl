# ============================================================================
# modes.tcl     Tile timing in one sign-off mode
# ============================================================================

source flow/common/kit.tcl
source flow/tile/report.tcl
set_thread_count $kit_threads
set out build/mxu_tile

set stage $::env(MODE_STAGE)
set mode  $::env(MODE)

kit_read_corners {L R SL}
read_db $out/$stage.odb

# Before the tree the clocks are ideal; after it the port budgets follow the
# mean arrival, and routed timing uses the extracted parasitics
set ::clock_tree_built [expr {$stage ni {4_place}}]
read_sdc constraints/mxu_tile/$mode.sdc
kit_set_rc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "final"} {
  read_spef $out/final.spef
} else {
  estimate_parasitics -placement
}

tile_report $out/reports/${stage}_$mode.txt "$stage, mode $mode"
report_checks -path_delay max -corner ss -group_path_count 3 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $out/reports/${stage}_${mode}_paths.txt
report_checks -path_delay min -corner ff -group_path_count 3 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 >> $out/reports/${stage}_${mode}_paths.txt

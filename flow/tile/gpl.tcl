# ============================================================================
# gpl.tcl     Scan swap and timing-driven global placement
# ============================================================================

source flow/common/kit.tcl
source flow/tile/scan.tcl
source flow/tile/report.tcl
set_thread_count $kit_threads
set out build/mxu_tile

kit_read_corners {L R SL}
read_db $out/3_pdn.odb

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set swapped [scan_swap]
puts "scan flops: $swapped"

# ----------------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------------

read_sdc constraints/mxu_tile/implement.sdc
kit_set_rc
set_dont_use $kit_dont_use
set_routing_layers -signal M2-M5 -clock M4-M5

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density 0.65

# ----------------------------------------------------------------------------
# Checkpoint and report
# ----------------------------------------------------------------------------

write_db $out/4_1_gpl.odb

estimate_parasitics -placement
tile_report $out/reports/4_1_gpl.txt "global placement, scan flops swapped"

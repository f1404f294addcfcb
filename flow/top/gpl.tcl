# ============================================================================
# gpl.tcl     serow_mxu scan swap and global placement
# ============================================================================

source flow/top/session.tcl
source flow/tile/scan.tcl
source flow/top/clone.tcl
top_open 2_2_pdn

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

puts "scan flops: [scan_swap]"

# ----------------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------------

top_read_sdc func
kit_set_rc
top_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

write_db $top_out/3_1_gpl.odb

estimate_parasitics -placement
top_report 3_1_gpl

# Slack of the registers to be cloned, at D and QN, before cloning
set file [open $top_out/reports/clones_before.tcl w]
foreach item [clone_find [dict values [top_tiles]]] {
  set name [[lindex $item 0] getName]
  if {[info exists seen($name)]} continue
  set seen($name) 1
  puts $file [list dict set clone_before $name [list [clone_slack $name/D] [clone_slack $name/QN]]]
}
close $file

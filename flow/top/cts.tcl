# ============================================================================
# cts.tcl     serow_mxu clock trees and post-tree repair
# ============================================================================

source flow/top/session.tcl
source flow/top/htree.tcl
top_open 3_place
top_read_sdc func
kit_set_rc
top_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# H-tree
# ----------------------------------------------------------------------------

set taps [htree_build [top_tiles]]
detailed_placement

# The scripted tree stays as built
set htree_insts [lmap inst [$block getInsts] {
  if {![string match clk_* [$inst getName]]} continue
  $inst setPlacementStatus FIRM
  set inst
}]
set_dont_touch [lmap inst $htree_insts {$inst getName}]

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

# The trees are built only below the taps, below every clock gate and on
# the ring clock, so that the H-tree is not buffered again. Level balancing
# evens out the branches behind clock gates against the free ones.
set gated [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  $net getName
}]
set leaf_nets [concat [lmap net $taps {$net getName}] [[[$block findBTerm ring_clk] getNet] getName] $gated]

clock_tree_synthesis -clk_nets [join $leaf_nets " "] \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -balance_levels

set_propagated_clock [all_clocks]
detailed_placement

# ----------------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------------

# Port budgets now follow the mean clock arrival, so the constraints are
# read again.
set ::clock_tree_built 1
top_read_sdc func
estimate_parasitics -placement
top_report 4_cts_tree
top_clock_report $top_out/reports/4_cts_tree_clock.txt
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
detailed_placement
check_placement

write_db $top_out/4_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
top_report 4_cts
report_clock_skew -setup -corner ss > $top_out/reports/4_cts_skew.txt

top_clock_report $top_out/reports/4_cts_clock.txt

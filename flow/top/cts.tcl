# ============================================================================
# cts.tcl     serow_mxu clock trees and post-tree repair
# ============================================================================

source flow/top/session.tcl
set_thread_count $top_threads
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

set free_nets [htree_build [top_tiles]]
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

# Trees are built only below the free-sink taps, below every clock gate and
# on the ring clock. The feed nets of the gates are left out, so that no
# tree is built above a gate.
set gated [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  $net getName
}]
set leaf_nets [concat [lmap net $free_nets {$net getName}] [[[$block findBTerm ring_clk] getNet] getName] $gated]

clock_tree_synthesis -clk_nets [join $leaf_nets " "] \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40

set_propagated_clock [all_clocks]
detailed_placement
htree_split_spread 45.0 24
detailed_placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Each group (a clock gate with its tree, a free-sink tree, a tile) gets
# delay buffers at its root until its latest flop lands near the latest
# group's; the strips' groups go to their own goal, before the mean. The
# tile's own tree is read from its view at its clk pin's slew. The target
# stays at 530 ps. Set to the latest tile flop as the H-tree
# delivers it (454 ps, trial of run e11), the balance moved 71 groups to
# feed lines from the trunk, which came later still: insertion 662 ps and
# skew 219 ps at this stage, against 585 and 96 ps at 530.
unset_dont_touch [lmap inst $htree_insts {$inst getName}]
set clock_target 530.0
estimate_parasitics -placement
htree_advance $clock_target [htree_strip_goal]
detailed_placement
foreach pass {1 2 3} step {28.0 24.0 20.0} {
  estimate_parasitics -placement
  htree_balance $clock_target [htree_strip_goal] $step $top_out/reports/4_cts_groups_$pass.txt
  detailed_placement
}
foreach pass {1 2} step {24.0 20.0} {
  estimate_parasitics -placement
  htree_balance_leaves $clock_target [htree_strip_goal] $step $top_out/reports/4_cts_leaves_$pass.txt
  detailed_placement
}

estimate_parasitics -placement
htree_balance_flops $clock_target [htree_strip_goal] 20.0 $top_out/reports/4_cts_flops.txt
detailed_placement

# The balance moves some groups to other taps, which leaves split and feed
# buffers driving nothing. They come out here, before any wire is routed.
# Run e18 took them out in the fix stage, after the detailed route: the
# reroute of their feed nets moved the west H-tree leaves' 70 um runs from
# M6 to M4, and tile column 0's clock pins came up to 19 ps later.
set idle_removed [top_remove_idle_clock_buffers]
puts "cts: [llength $idle_removed] clock buffers without loads taken out: [join $idle_removed {; }]"
set_dont_touch [lmap inst [$block getInsts] {
  if {![string match clk_* [$inst getName]]} continue
  $inst setPlacementStatus FIRM
  $inst getName
}]
estimate_parasitics -placement
top_clock_report $top_out/reports/4_cts_balanced_clock.txt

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
# Hold buffers are capped at 30% of the cells. At 40%, with per-tile
# input register copies, the channel beside tile (3, 3) could not be
# legalized (DPL-0036 after 20,590 buffers, run e5). The cap ends the
# repair with RSZ-0060, which leaves the inserted buffers.
catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 30} message
puts $message
detailed_placement -max_displacement {2000 400}
check_placement

write_db $top_out/4_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
top_report 4_cts
report_clock_skew -setup -corner ss > $top_out/reports/4_cts_skew.txt

top_clock_report $top_out/reports/4_cts_clock.txt

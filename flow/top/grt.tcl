# ============================================================================
# grt.tcl     serow_mxu global route and repair
# ============================================================================

source flow/top/session.tcl
set_thread_count $top_threads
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

# M6 and M7 keep no tracks in reserve. They carry no cell pins and cross
# the tiles and SRAMs, where M6 is the only horizontal layer. The global
# router already takes 55% of M6 over each tile (1,848,168 track-gcells
# with the tiles placed, 2,695,212 without; M7 keeps all of its), though
# the tile's abstract obstructs only M1 to M5, so it sees about 4 M6
# tracks a gcell there instead of 8.9, and 3 after a 10% reserve. With that
# reserve, run e16 sent about seven of eight first broadcast segments round
# the tiles through the channel rows on M2 and M4, and they reached 520 ps
# of slew at SS after the detailed route. Without it (a global route of
# e16's tree stage, records runs/top_e16.rst section 7) 1,083 of the 2,048
# cross tile column 0 on M6, the overflow falls from 30 to 0, three
# channel-1 inputs stay over 320 ps on global-route estimates (worst 371),
# and setup and hold read -43.7 and -17.5 ps against -53.1 and -33.9. (A
# quarter had left 945 overflows after ten congestion rounds, a tenth 188.)
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0

# The tree builder's double-spaced rules come off the clock nets. With them,
# seven rounds of about a minute each had not cleared the overflow.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Resistance-aware: the most critical fifth of the nets is biased onto the
# upper layers. Without it the broadcast to the far pair ran on M2 and M3
# in the channels (175 um of M2 on one net, 6.8 kohm, run e7) rather than
# on M6 and M7 over the tiles.
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -resistance_aware -critical_nets_percentage 20 \
  -congestion_report_file $top_out/reports/5_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
top_report 5_1_grt
top_clock_report $top_out/reports/5_1_grt_clock.txt

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# No second balance here. The tree stage balances on placement estimates,
# to 530 ps; on this stage's parasitics the flops then spread from 432 to
# 560 ps (run e8). A second balance on global-route parasitics, delay pads
# out of late groups and leaves and into early ones to 545 ps in two rounds
# with an incremental route each (run e8, first attempt), widened the spread
# to 432 to 585 ps (skew 127.5 to 152.8 ps): the earliest flops sit inside
# groups whose latest flop is on target, and the repair after it stopped
# with EST-0104.

# Repair runs on the global route's parasitics, and only the legalization
# after it inside the incremental route. Repair inside the incremental
# route had not finished the first of 81,471 nets after 15 minutes (run
# e5). In run e6 setup repair here took 15 minutes (-244.6 to -162.9 ps).
# Hold repair stays with the tree stage and the ECO stage on the routed
# database: here it had not finished its first pass over 3,351 endpoints
# after 18 minutes (run e6).
# Buffers stay: in run e7 the unbuffer move took about 700 far-pair
# repeaters out here, and those wires then ran with 6.8 kohm.
#
# After repair the whole design is routed again. In run e9's first
# attempt the incremental route after repair detoured the strip-to-channel
# broadcast nets: the segment from the strip driver to the first channel
# repeater read 243 ps at SS, and 5_2_grt -134.1 ps (TNS -773.7 ps). A
# fresh route of that repaired placement gave the segment 27 fF and the
# path +77.8 ps (trial on that 5_1_grt database). With the fresh route in
# the stage, e9 read -83.8 ps at 5_2_grt (TNS -2,474.2 ps), the worst path
# again a strip-to-channel segment (171 ps).
repair_design
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal
detailed_placement -max_displacement {2000 400}
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -resistance_aware -critical_nets_percentage 20 \
  -congestion_report_file $top_out/reports/5_congestion_final.rpt

write_db $top_out/5_1_grt.odb

estimate_parasitics -global_routing
top_report 5_2_grt
top_clock_report $top_out/reports/5_2_grt_clock.txt

# ============================================================================
# floorplan_bad.tcl     Damaged copies for the floorplan check
# ============================================================================

# Tile: one activation pin moved to the north edge on M5, one scan flop cut
# out of its chain, and a flow setting that routes on M7
read_db $::env(TILE_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]

set bpin [lindex [[$block findBTerm "act_data\[0\]"] getBPins] 0]
set box  [lindex [$bpin getBoxes] 0]
set layer [[ord::get_db_tech] findLayer M5]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 10000 [expr {[$die yMax] - 240}] 10024 [$die yMax]

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    [$inst findITerm SI] disconnect
    puts "cut [$inst getName] out of its chain"
    break
  }
}
write_db build/checks/bad/tile.odb

file mkdir build/checks/bad/flow
set script [open build/checks/bad/flow/route.tcl w]
puts $script "set_routing_layers -signal M2-M7 -clock M4-M5"
close $script

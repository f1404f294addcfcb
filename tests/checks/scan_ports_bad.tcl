# ============================================================================
# scan_ports_bad.tcl     Tile copy with a scan input reaching a data pin
# ============================================================================

read_db $::env(TILE_DB)
set block [ord::get_db_block]

# The D pin of one flop moved onto the net of scan_in[0]
set net [[$block findBTerm {scan_in[0]}] getNet]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $net
    puts "moved [$inst getName]/D onto scan_in\[0\]"
    break
  }
}
write_db build/checks/bad/tile_scan.odb

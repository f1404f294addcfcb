# ============================================================================
# floorplan_bad_top.tcl     Damaged top floorplan for the floorplan check
# ============================================================================

# One SRAM turned R90 and the north-east tile pushed 3 um east, which widens
# its channel past 12 um
read_db $::env(TOP_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {g_sram\\?\[0\\?\]\.u_sram} $name]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
  if {[regexp {g_row\\?\[0\\?\]\.g_column\\?\[3\\?\]} $name]} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 3000}] $y
  }
}
write_db build/checks/bad/top.odb

# ============================================================================
# pdn.tcl     Tile power grid, M1/M2 rails and M5 straps
# ============================================================================

source flow/common/kit.tcl
set_thread_count $kit_threads
set out build/mxu_tile

read_db $out/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# The M5 straps are the tile's supply pins, which the top reaches from above
define_pdn_grid -name tile -voltage_domains Core -pins M5

add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# VDD and VSS pairs every 4.32 um (90 M5 tracks), 0.12 um wide
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}

pdngen

# ----------------------------------------------------------------------------
# Checkpoint and report
# ----------------------------------------------------------------------------

write_db $out/3_pdn.odb

set report [open $out/reports/3_pdn.txt w]
foreach net {VDD VSS} {
  set swires 0
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    incr swires [llength [$swire getWires]]
  }
  puts $report [format "%-4s %8d special wire shapes" $net $swires]
}
close $report

# ============================================================================
# pdn.tcl     serow_mxu power grid and supply bumps
# ============================================================================

source flow/top/session.tcl
top_open 2_1_floorplan

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# Rails and M5 straps serve the top's own rows. The M8 and M9 mesh covers
# the whole engine and is the engine's supply pin layer.
#
# The four SRAMs draw 20 of the engine's 47 mW along the south edge, while
# the nearest VSS bumps stand in the row at y = 50 um. With 1.6 um straps
# at a 10.8 um pitch on both layers, VSS read 12 to 14 mV at every cell and
# SRAM south of y = 50 um against 2.5 to 5 mV on that row (run e8, sign-off
# ir, VSS.voltage.csv): the drop lies in carrying the current south on M9,
# not in the SRAMs' own stacks. M9 holds no signal and no via below M8, so
# its straps are as wide as the kit allows (M9.W.5, 2 um) at 6 um pitch,
# 2.2 times the conductance. M8 widens too, at its pitch, so that the
# stacks to M5 over the tiles stay where they were.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16  -offset 1.50
add_pdn_stripe -grid top -layer M8 -width 1.92  -spacing 1.6   -pitch 10.8  -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.92  -spacing 1.08  -pitch 6.0   -offset 2.0

# Cut pitches keep the stacked vias within the kit's via spacing rules
# (V6 at 45 nm, M8 to M9 cuts at 114 nm), which the default arrays break.
# Each stack from M5 to M8 is held to three rows of cuts. A full array
# fills the 1.6 um height of the M8 strap on M6, which cut a third of the
# M6 tracks over the tiles and SRAMs into 4 um pieces and left global
# routing with 7,137 overflows on M6 (run e4).
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 3 -max_columns 3
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Via stacks from the mesh down to the tiles' M5 supply straps
define_pdn_grid -name tiles -macro -cells mxu_tile -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 3 -max_columns 3

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# M5 straps across each SRAM's M4 supply rails, joined to the mesh above.
# Each SRAM draws its 5 mW through these alone, so the straps stand twice
# as dense as the top's. The stacks to M8 were full arrays in runs e7 and
# e8, whose M6 landings under the 1.6 um M8 straps broke the 640 nm width
# limit (M6.W.2, 78 markers over the SRAMs, run e8). Four cuts each way
# keep the landing under 0.4 um. A stack of four cuts a level is about
# 5 ohm, and some 70 stacks a rail stand over each SRAM, so its 7 mA
# loses under 1 mV in them.
define_pdn_grid -name srams -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4 -max_columns 4
pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $top_out/2_2_pdn.odb

# ----------------------------------------------------------------------------
# Supply bumps
# ----------------------------------------------------------------------------

# The die's bumps stand 50 um apart for each rail, VDD and VSS staggered by
# 25 um in both directions, with the die's grid taken as aligned to the
# engine's origin. A bump is a 16 um pad, so each one feeds the M9 straps
# of its net that cross the pad, at three points along each. The list is
# written in the form of the sign-off configuration's power sources.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc strap_centres {net_name} {
  global block dbu
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  return [lsort -real -unique $centres]
}

set file [open $top_out/reports/bumps.toml w]
foreach net {VDD VSS} start {25.0 50.0} {
  set centres [strap_centres $net]
  set points {}
  for {set bump_y $start} {$bump_y <= $die_height - 8.0} {set bump_y [expr {$bump_y + 50.0}]} {
    for {set bump_x $start} {$bump_x <= $die_width - 8.0} {set bump_x [expr {$bump_x + 50.0}]} {
      foreach x $centres {
        if {abs($x - $bump_x) > 8.0} continue
        foreach dy {-5.0 0.0 5.0} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$bump_y + $dy}]]
        }
      }
    }
  }
  puts $file "sources.$net = \[[join $points {, }]\]"
  puts "$net: [llength $points] feed points"
}
close $file

# ============================================================================
# place.tcl     Register clones, scan chains, repair and legal placement
# ============================================================================

source flow/top/session.tcl
source flow/tile/scan.tcl
source flow/top/clone.tcl
source flow/top/chains.tcl
top_open 3_1_gpl
top_read_sdc func
kit_set_rc
top_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# Tiles by row and column, from the names of their generate blocks
set tile_at {}
set tile_position {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mxu_tile"} continue
  regexp {g_row\\?\[(\d+)\\?\]\.g_column\\?\[(\d+)\\?\]} [$inst getName] -> r c
  dict set tile_at $r,$c $inst
  dict set tile_position [$inst getName] [list $r $c]
}
set tiles [dict values $tile_at]

# Worst setup slack through a pin, in ps
proc pin_slack {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return "-"
  }
  return [format %.1f [get_property $pin slack_max]]
}

# ----------------------------------------------------------------------------
# Register clones
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set before {}
foreach item [clone_find $tiles] {
  set name [[lindex $item 0] getName]
  if {![dict exists $before $name]} {
    dict set before $name [list [pin_slack $name/D] [pin_slack $name/QN]]
  }
}

set clones [clone_registers $tiles $tile_position]
clone_place $clones 3.0

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

chains_link_tiles $tile_at
set compute_lengths [chains_stitch [chains_order clk 10.0] 8 11]
set ring_lengths    [chains_stitch [chains_order ring_clk 10.0] 19 1]
puts "scan chains 8-18: $compute_lengths, chain 19: $ring_lengths"

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Each data port drives one buffer beside its pin, which then drives the
# broadcast
buffer_ports -inputs -outputs
estimate_parasitics -placement

# SLVT is held back for setup repair, where slack needs it
set_dont_use {*_ASAP7_75t_SL}
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
top_dont_use
repair_timing -setup -setup_margin 10
detailed_placement
check_placement

write_db $top_out/3_place.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
top_report 3_place

# Clone list: each original with its slack at D and QN before cloning, and
# each clone with its slack after placement and repair
set file [open $top_out/reports/clones.txt w]
puts $file [format "%-44s %-58s %4s %4s %9s %9s %9s %9s" original clone row col \
  d_before q_before d_after q_after]
foreach clone $clones {
  lassign $clone original copy r c
  lassign [dict get $before $original] d_before q_before
  puts $file [format "%-44s %-58s %4d %4d %9s %9s %9s %9s" $original $copy $r $c \
    $d_before $q_before [pin_slack $copy/D] [pin_slack $copy/QN]]
}
close $file

set file [open $top_out/reports/chains.txt w]
puts $file "tile chains 0-7: four tiles each"
puts $file "compute chains 8-18: $compute_lengths"
puts $file "ring chain 19: $ring_lengths"
close $file

check_setup -verbose > $top_out/reports/3_place_check_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $top_out/reports/3_place_electrical.txt

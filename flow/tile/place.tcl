# ============================================================================
# place.tcl     Repair, detailed placement and scan stitching
# ============================================================================

source flow/common/kit.tcl
source flow/tile/scan.tcl
source flow/tile/clone.tcl
source flow/tile/report.tcl
set_thread_count $kit_threads
set out build/mxu_tile

kit_read_corners {L R SL}
read_db $out/4_1_gpl.odb
read_sdc constraints/mxu_tile/implement.sdc
kit_set_rc
set_dont_use $kit_dont_use
set_routing_layers -signal M2-M5 -clock M4-M5

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register clones
# ----------------------------------------------------------------------------

# No register may reach more than 24 cell inputs through buffers and
# inverters; copies are sized for 22, to leave room for repair
set clones {}
foreach candidate [clone_candidates 24] {
  lassign $candidate flop loads
  set name   [$flop getName]
  set before [clone_slack $name]
  lappend clones [list $name $loads $before [clone_register $flop 22]]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Each data input drives one buffer, so the engine's BUFx2 sees a single load
buffer_ports -inputs

# SLVT is held back for setup repair, where slack needs it
set_dont_use {*_ASAP7_75t_SL}
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use $kit_dont_use
repair_timing -setup -setup_margin 10
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set lengths [scan_stitch 4.0]
puts "scan chain lengths: $lengths"
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Checkpoint and report
# ----------------------------------------------------------------------------

write_db $out/4_place.odb

estimate_parasitics -placement
tile_report $out/reports/4_place.txt "placement, repaired, chains stitched: $lengths"
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $out/reports/4_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/4_place_electrical.txt

set report [open $out/reports/4_clones.txt w]
puts $report [format "%-28s %6s %7s %14s %14s" register loads copies "slack before" "slack after"]
foreach clone $clones {
  lassign $clone name loads before copies
  set after ""
  foreach copy $copies {
    set slack [clone_slack $copy]
    if {$after eq "" || $slack < $after} {
      set after $slack
    }
  }
  puts $report [format "%-28s %6d %7d %14.1f %14.1f" [string map {\\ ""} $name] $loads [llength $copies] $before $after]
}
close $report

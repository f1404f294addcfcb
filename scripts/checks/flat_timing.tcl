# ============================================================================
# flat_timing.tcl    Flat timing of the engine with its sixteen tiles
# ============================================================================
# FLAT_CORNER=ss|ff FLAT_MODE=func|shift sta -exit scripts/checks/flat_timing.tcl
# FLAT_SDC, FLAT_TOP_SPEF and FLAT_TILE_SPEF replace the inputs.

source scripts/checks/flat_design.tcl

set corner [flat_env FLAT_CORNER ss]
set mode   [flat_env FLAT_MODE func]
set tag    [flat_load flat_timing $corner $mode]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# The kit's Liberty time unit is 1 ps
set setup [worst_slack -max]
set hold  [worst_slack -min]
set endpoints [sta::endpoint_count]

puts [format "Flat timing of serow_mxu with 16 mxu_tile netlists, mode %s, corner %s" $mode $tag]
puts [format "  %-28s %10.1f" "setup worst slack (ps)" $setup]
puts [format "  %-28s %10.1f" "hold worst slack (ps)" $hold]
puts [format "  %-28s %10d" "endpoints" $endpoints]

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

set failures 0
if {$corner eq "ss" && $setup < 0} {
  puts "FAIL  flat_timing: setup misses by [format %.1f [expr {-$setup}]] ps at $tag in $mode"
  incr failures
}
if {$hold < 0} {
  puts "FAIL  flat_timing: hold misses by [format %.1f [expr {-$hold}]] ps at $tag in $mode"
  incr failures
}
if {$failures == 0} {
  puts "PASS  flat_timing"
}
exit [expr {$failures > 0}]

# ============================================================================
# flat_timing.tcl    Flat timing of the engine with its sixteen tiles
# ============================================================================
# One corner a session, as sign-off times them:
#   FLAT_CORNER=ss|ff FLAT_MODE=func|shift openroad -exit scripts/checks/flat_timing.tcl
# Optional: FLAT_SDC (another SDC, for the failure test), FLAT_TOP_SPEF,
# FLAT_TILE_SPEF.

source flow/common/kit.tcl
set_thread_count 4

proc fail {message} {
  puts "FAIL  flat_timing: $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set corner [env_or FLAT_CORNER ss]
set mode   [env_or FLAT_MODE func]
set tag    [string toupper $corner]

set tile_netlist build/mxu_tile/final.v
set top_netlist  build/serow_mxu/final.v
set tile_spef    [env_or FLAT_TILE_SPEF build/signoff/mxu_tile/parasitics/$tag.spef]
set top_spef     [env_or FLAT_TOP_SPEF build/signoff/serow_mxu/parasitics/$tag.spef]
set sdc          [env_or FLAT_SDC constraints/serow_mxu/$mode.sdc]

foreach file [list $tile_netlist $top_netlist $tile_spef $top_spef $sdc] {
  if {![file exists $file]} {
    fail "cannot run: $file is missing"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib [kit_liberty $tag {L R SL}] {
  read_liberty $lib
}
read_liberty $kit_dir/lib/NLDM/fakeram_256x64.lib

read_verilog $tile_netlist
read_verilog $top_netlist
link_design serow_mxu

read_spef $top_spef
set tiles [get_cells -hierarchical -filter "ref_name == mxu_tile"]
if {[llength $tiles] != 16} {
  fail "cannot run: [llength $tiles] mxu_tile instances linked, 16 expected"
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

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
  puts "FAIL  flat_timing: setup misses by [format %.1f [expr {-$setup}]] ps at $tag"
  incr failures
}
if {$hold < 0} {
  puts "FAIL  flat_timing: hold misses by [format %.1f [expr {-$hold}]] ps at $tag"
  incr failures
}
if {$failures == 0} {
  puts "PASS  flat_timing"
}
exit [expr {$failures > 0}]

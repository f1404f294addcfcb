# ============================================================================
# flat_design.tcl    Engine and tile netlists linked flat, with parasitics
# ============================================================================

# Run in sta, not openroad: openroad's link flattens the tiles into the top
# block, so their parasitics cannot be read under each instance's path.
source flow/common/kit.tcl

proc flat_fail {name message} {
  puts "FAIL  $name: $message"
  exit 1
}

proc flat_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# One corner a session, as sign-off times them. Netlists and parasitics
# come from the sign-off runs of both levels, whose names agree; any input
# missing fails the check.
proc flat_load {name corner mode} {
  global kit_dir
  set tag [string toupper $corner]
  set tile_netlist [flat_env FLAT_TILE_NETLIST build/signoff/mxu_tile/layout/final.v]
  set top_netlist  [flat_env FLAT_TOP_NETLIST build/signoff/serow_mxu/layout/final.v]
  set tile_spef    [flat_env FLAT_TILE_SPEF build/signoff/mxu_tile/parasitics/$tag.spef]
  set top_spef     [flat_env FLAT_TOP_SPEF build/signoff/serow_mxu/parasitics/$tag.spef]
  set sdc          [flat_env FLAT_SDC constraints/serow_mxu/$mode.sdc]
  foreach file [list $tile_netlist $top_netlist $tile_spef $top_spef $sdc] {
    if {![file exists $file]} {
      flat_fail $name "cannot run: $file is missing"
    }
  }

  foreach lib [kit_liberty $tag {L R SL}] {
    read_liberty $lib
  }
  read_liberty $kit_dir/lib/NLDM/fakeram_256x64.lib

  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design serow_mxu

  set tiles {}
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "mxu_tile"} {
      lappend tiles $cell
    }
  }
  if {[llength $tiles] != 16} {
    flat_fail $name "cannot run: [llength $tiles] mxu_tile instances linked, 16 expected"
  }
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }

  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
  return $tag
}

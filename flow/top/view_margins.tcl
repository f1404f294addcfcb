# ============================================================================
# view_margins.tcl     Derated input margins of the engine, flat
# ============================================================================

# Run in sta by views.tcl: openroad's link flattens the tiles into the top
# block, so their parasitics cannot be read under each instance's path.
source flow/common/kit.tcl
sta::set_thread_count $::env(VIEW_THREADS)

set corner      $::env(VIEW_CORNER)
set netlist     $::env(VIEW_NETLIST)
set parasitics  $::env(VIEW_SPEF)
set margin_file $::env(VIEW_MARGINS)
set data_slews  $::env(VIEW_DATA_SLEWS)
set clock_slews $::env(VIEW_CLOCK_SLEWS)
set tile_netlist build/mxu_tile/final.v
set tile_spef    build/mxu_tile/final.spef

proc view_margin {bound slack} {
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return -
  }
  return [format %.4f [expr {$bound - $slack}]]
}

# ----------------------------------------------------------------------------
# Engine with its sixteen tiles
# ----------------------------------------------------------------------------

foreach lib [kit_liberty [string toupper $corner] {L R SL}] {
  read_liberty $lib
}
read_liberty $kit_dir/lib/NLDM/fakeram_256x64.lib
read_verilog $tile_netlist
read_verilog $netlist
link_design serow_mxu

set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "mxu_tile"} {
    lappend tiles $cell
  }
}
if {[llength $tiles] != 16} {
  error "[llength $tiles] mxu_tile instances linked, 16 expected"
}
read_spef $parasitics
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

set ::clock_tree_built 1
source constraints/serow_mxu/views.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

# Each clock in turn launches every input at its edge, and the paths
# between the two clocks are cut, so that a pin's slack holds the checks
# of that clock alone. Setup is the bound less the slack (the clock
# period, or the resets' own bound), hold the negative slack.
set_false_path -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -to [get_clocks clk]

set clock_ports [get_ports {clk ring_clk}]
set data_inputs [all_inputs -no_clocks]
set margins [open $margin_file w]
puts $margins "# clock_slew data_slew related pin setup_rise setup_fall hold_rise hold_fall (ps)"
foreach clock [all_clocks] {
  set related [get_full_name [get_property $clock sources]]
  set period [get_property $clock period]
  set_input_delay -clock $clock 0 $data_inputs
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach data_slew $data_slews {
      set_input_transition $data_slew $data_inputs
      foreach port $data_inputs {
        set name [get_full_name $port]
        set bound [expr {$name in $view_reset_ports ? $view_reset_delay : $period}]
        set values {}
        foreach property {slack_max_rise slack_max_fall} {
          lappend values [view_margin $bound [get_property $port $property]]
        }
        foreach property {slack_min_rise slack_min_fall} {
          lappend values [view_margin 0 [get_property $port $property]]
        }
        puts $margins "$clock_slew $data_slew $related $name $values"
      }
    }
  }
}
close $margins

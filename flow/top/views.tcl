# ============================================================================
# views.tcl     serow_mxu Liberty model and LEF abstract
# ============================================================================

source flow/top/session.tcl

# Test builds read another database and write elsewhere
proc view_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set threads [view_env VIEW_THREADS $top_threads]
set_thread_count $threads

# One corner a session: with several loaded, the fast model would get the
# slow clock-to-output and hide hold misses above the engine
set corner     $::env(VIEW_CORNER)
set database   [view_env VIEW_DB $top_out/6_final.odb]
set parasitics [view_env VIEW_SPEF $top_out/6_final.spef]
set out        [view_env VIEW_OUT $top_out/views]

top_read_views [list $corner]
read_db $database
read_spef $parasitics

set ::clock_tree_built 1
source constraints/serow_mxu/views.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Transition grid
# ----------------------------------------------------------------------------

# The tile's grid. The chip's spine must give clk 60 ps at TT, and the
# feeders reach the data pins over the chip's own wires.
set data_slews  {5 80 200 300 400}
set clock_slews {10 40 80 150}

set clock_ports [get_ports {clk ring_clk}]
set grid $out/grid
file mkdir $grid

# One model for each clock transition gives the arcs, the clock-to-output
# and the clock tree. Its setup and hold values lack the derates, which
# write_timing_model sets aside, and are replaced from the margins below.
set models {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  set model $grid/serow_mxu_${corner}_clk$clock_slew.lib
  write_timing_model -library_name serow_mxu_$corner -cell_name serow_mxu $model
  lappend models $clock_slew:$model
}

# ----------------------------------------------------------------------------
# Derated margins
# ----------------------------------------------------------------------------

# The margins are read flat in sta, on this netlist with the tiles' own
# netlists and parasitics, because the tile's view lumps the load of its
# clk pin: on run e22's clock tree database, paths into a tile read 6 to 8
# ps kinder through the view than flat.
set netlist $grid/serow_mxu_$corner.v
write_verilog $netlist
exec env VIEW_CORNER=$corner VIEW_THREADS=$threads VIEW_NETLIST=$netlist \
  VIEW_SPEF=$parasitics VIEW_MARGINS=$grid/margins_$corner.txt VIEW_DATA_SLEWS=$data_slews \
  VIEW_CLOCK_SLEWS=$clock_slews sta -no_init -exit flow/top/view_margins.tcl >@ stdout 2>@ stderr

exec python3 flow/top/merge_views.py $grid/margins_$corner.txt $out/serow_mxu_$corner.lib \
  {*}$models >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Clock pins at TT
# ----------------------------------------------------------------------------

# Clock-pin slew at TT, which sign-off holds to 60 ps and the flow's other
# sessions (SS and FF) do not read: run e18's sign-off was the first to see
# 13 register pins at 107 ps. Reported for the run record; sign-off judges.
# The clock ports go back to an ideal edge for it.
if {$corner eq "tt"} {
  set_input_transition 0 $clock_ports
  set clock_slew_limit 60.0
  set slews {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      error "views: no slew at clock pin [get_full_name $pin]"
    }
    lappend slews [list $slew [get_full_name $pin]]
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set over 0
  foreach entry $slews {
    if {[lindex $entry 0] > $clock_slew_limit} {
      incr over
    }
  }
  set report [open $top_out/reports/6_clock_slew_tt.txt w]
  puts $report [format "clock pins %d, over %.0f ps at TT: %d" [llength $slews] $clock_slew_limit $over]
  foreach entry [lrange $slews 0 9] {
    puts $report [format "  %7.1f ps  %s" {*}$entry]
  }
  close $report
  puts [format "views: %d of %d clock pins over %.0f ps at TT, worst %.1f ps" $over [llength $slews] \
    $clock_slew_limit [lindex $slews 0 0]]
}

# ----------------------------------------------------------------------------
# Abstract, netlist and parasitics
# ----------------------------------------------------------------------------

# Once, from the slow session; the model check reads this netlist
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/serow_mxu.lef
  write_verilog $out/serow_mxu.v
  file copy -force $parasitics $out/serow_mxu.spef
}

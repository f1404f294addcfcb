# ============================================================================
# views.tcl     serow_mxu Liberty model and LEF abstract
# ============================================================================

source flow/top/session.tcl
set_thread_count $top_threads

# One corner a session: with several loaded, the fast model would get the
# slow clock-to-output and hide hold misses above the engine
set corner $::env(VIEW_CORNER)
top_read_views [list $corner]
read_db $top_out/6_final.odb
read_spef $top_out/6_final.spef

# The model is written from the functional constraints without the port
# drivers, which write_timing_model would count into every arc.
set source [open constraints/serow_mxu/func.sdc]
set text [read $source]
close $source
set views_sdc $top_out/views/func_$corner.sdc
set target [open $views_sdc w]
puts $target [join [lsearch -all -inline -not -regexp [split $text \n] {^set_driving_cell}] \n]
close $target

set ::clock_tree_built 1
source $views_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name serow_mxu_$corner -cell_name serow_mxu $top_out/views/serow_mxu_$corner.lib

# Clock-pin slew at TT, which sign-off holds to 60 ps and the flow's other
# sessions (SS and FF) do not read: run e18's sign-off was the first to see
# 13 register pins at 107 ps. Reported for the run record; sign-off judges.
if {$corner eq "tt"} {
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

# Abstract, netlist, parasitics and the constraints as resolved on this
# layout, once
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $top_out/views/serow_mxu.lef
  write_verilog $top_out/views/serow_mxu.v
  file copy -force $top_out/6_final.spef $top_out/views/serow_mxu.spef
  write_sdc -no_timestamp $top_out/views/serow_mxu.sdc
}
file delete $views_sdc

# ============================================================================
# flat_clock.tcl    Insertion and skew from clk to every flop
# ============================================================================
# FLAT_CORNER=ss|ff sta -exit scripts/checks/flat_clock.tcl
# FLAT_SDC, FLAT_TOP_SPEF and FLAT_TILE_SPEF replace the inputs.

source scripts/checks/flat_design.tcl

set corner [flat_env FLAT_CORNER ss]
set tag    [flat_load flat_clock $corner func]

set insertion_limit 590.0
set skew_limit      100.0

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Every flop of the clk domain, the tiles' included; the SRAMs and the
# clock gates are counted apart
set flops {}
set others {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    flat_fail flat_clock "no clock arrival at [get_full_name $pin]"
  }
  if {[string match fakeram* $ref] || [string match ICG* $ref]} {
    lappend others [list $arrival [get_full_name $pin]]
  } else {
    lappend flops [list $arrival [get_full_name $pin]]
  }
}
if {[llength $flops] == 0} {
  flat_fail flat_clock "cannot run: no flop of clk found"
}

set flops   [lsort -real -index 0 $flops]
set early   [lindex $flops 0]
set late    [lindex $flops end]
set insertion [lindex $late 0]
set skew    [expr {[lindex $late 0] - [lindex $early 0]}]
set tile_flops [llength [lsearch -all -regexp $flops {u_tile/}]]

puts [format "Clock clk at every flop of serow_mxu, flat, corner %s" $tag]
puts [format "  %-28s %10d   (%d in tiles)" "flops" [llength $flops] $tile_flops]
puts [format "  %-28s %10.1f   %s" "earliest arrival (ps)" [lindex $early 0] [lindex $early 1]]
puts [format "  %-28s %10.1f   %s" "latest arrival (ps)" [lindex $late 0] [lindex $late 1]]
puts [format "  %-28s %10.1f   limit %.0f" "insertion (ps)" $insertion $insertion_limit]
puts [format "  %-28s %10.1f   limit %.0f" "skew (ps)" $skew $skew_limit]
if {[llength $others]} {
  set others [lsort -real -index 0 $others]
  puts [format "  %-28s %10.1f .. %.1f   (%d SRAM and clock gate pins, not judged)" "other clock pins (ps)" \
    [lindex $others 0 0] [lindex $others end 0] [llength $others]]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# The budgets hold at the slow corner; the fast corner is reported only
set failures 0
if {$corner eq "ss"} {
  if {$insertion > $insertion_limit} {
    puts [format "FAIL  flat_clock: insertion %.1f ps above %.0f" $insertion $insertion_limit]
    incr failures
  }
  if {$skew > $skew_limit} {
    puts [format "FAIL  flat_clock: skew %.1f ps above %.0f" $skew $skew_limit]
    incr failures
  }
}
if {$failures == 0} {
  puts "PASS  flat_clock"
}
exit [expr {$failures > 0}]

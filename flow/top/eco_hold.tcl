# ============================================================================
# eco_hold.tcl     serow_mxu hold ECO on the fix stage's routed database
# ============================================================================
#
# The fix stage (eco_fix.tcl) repairs hold before its route, on the ECO
# stage's parasitics. Its route changes the clock too: taking out the
# clock buffers that drove nothing reroutes the feed nets that fed them,
# and in run e10 the drain's clock parts moved against each other, so that
# scan paths between the scale entries missed hold by 2.85 ps at FF on the
# fix stage's own extraction (u_drain.g_scale[23].entry_q[0]_reg to
# g_scale[22].entry_q[0]_reg/SI, launched through clk_split_4 and
# captured through clk_split_3). This stage repairs hold on that
# extraction, with hold buffers only, checks setup, and routes the new
# cells' nets. Ahead of the repair it corrects three clock faults that
# only the routed database shows (see "Clock corrections" below).

source flow/top/session.tcl
source flow/top/eco_route.tcl
set_thread_count $top_threads
top_open 5_fix
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
kit_set_rc
top_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0   ;# as grt.tcl: no reserve on M6 and M7
read_spef $top_out/5_fix.spef

# The merged mode of the ECO stage (func without the false path from the
# compute scan inputs, scan_en and test_mode free), read first, since a
# false path cannot be taken back in a session
if {![file readable $top_out/eco_merged.sdc]} {
  error "eco_hold: $top_out/eco_merged.sdc, written by the ECO stage, is missing"
}
source $top_out/eco_merged.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

proc hold_summary {label} {
  set line [format "%-28s setup %7.1f ps (ss)  hold %7.1f ps (ss)  %7.1f ps (ff)" $label \
    [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
  puts "eco_hold: $line"
  return $line
}
set summary [list [hold_summary "merged mode, before"]]

remove_fillers
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Clock corrections ahead of the hold repair
# ----------------------------------------------------------------------------

# Run e18 failed sign-off's clocks check on two items and the flat clock
# check on its SS insertion and skew, all from clock arrivals that only
# the routed database shows. They are corrected here, before the hold
# repair, so that the repair and this stage's route take them in:
#
# - a clock leaf whose register pins see more than 50 ps of slew at SS:
#   in e18 the tree builder left clkbuf_2_0__f_clk_free_south_east_clk_regs
#   about 100 um from its 13 flops, whose pins read 100.9 to 111.9 ps at
#   SS and 107.0 ps at TT in sign-off (limit 60 at TT); every other
#   register pin read 35 ps or less at SS. The leaf buffer moves to the
#   centre of its loads, and both its nets are routed again.
# - a strip gate whose earliest register leads the flat mean by more than
#   40 ps gets delay pads ahead of it. In e18 the tree stage advanced
#   u_input_stage.g_act[1] so far that its 264 registers led sign-off's
#   port-register mean by 58.2 ps at SS (limit 50), and the ECO stage's
#   strip balance can only take pads out.
# - a tile whose latest flop, at its pin's late arrival plus the view's
#   derated tree, is later than 580 ps at SS gets up to three clock
#   buffers ahead of its clock pin, each driving ten pins or fewer,
#   swapped to SLVT, nearest first. In e18 the fix stage's removal of
#   idle clock buffers rerouted the west leaf nets (their 70 um run north
#   and south went from M6 to M4), and tile (1, 0) read 591.3 ps here and
#   590.6 ps in the flat clock check (limit 590). A swap keeps the
#   footprint and the wires.
set clock_moved {}
set clock_lines {}

# Far leaves: register clock pins over the slew limit, by driver
set clock_slew_limit 50.0
set far_drivers [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $clock_slew_limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  # Flops and clock gates only: the tiles' and SRAMs' pins are driven by
  # the H-tree's own pads
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      dict lappend far_drivers [$other getInst] [list [get_full_name $pin] $slew]
    }
  }
}
dict for {driver pins} $far_drivers {
  set master [[$driver getMaster] getName]
  if {![regexp {^BUF} $master]} {
    error "eco_hold: clock pins over $clock_slew_limit ps at SS behind [$driver getName] ($master), not a buffer"
  }
  set net [[$driver findITerm Y] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$driver getLocation] old_x old_y
  set held [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  $driver setDoNotTouch $held
  lappend clock_moved $driver
  set worst [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 1}]]
  lappend clock_lines [format "leaf %s (%s): %d clock pins up to %.1f ps at SS, moved from (%.1f, %.1f) to (%.1f, %.1f) um" \
    [$driver getName] $master [llength $pins] $worst \
    [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Arrivals at SS, midway, as the ECO stage's strip balance reads them
# (the timing is brought up to date first, since a swap leaves it stale)
proc hold_clock_arrival {pin} {
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrival clk ss]]
}

# Clock pins of the registers below a net, through its tree's buffers
proc hold_clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend sinks {*}[hold_clock_sinks $out]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# The clock buffers ahead of a clock pin, nearest first, as long as each
# drives at most max_pins pins (by default that path alone), up to
# max_count of them
proc hold_buffers_ahead {root {max_pins 1} {max_count 100}} {
  set found {}
  set iterm $root
  while {[llength $found] < $max_count} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2 || [llength [$net getITerms]] > $max_pins + 1} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    lappend found $driver
    set iterm [$driver findITerm A]
  }
  return $found
}

# The flat mean, the tiles' flops included, as in the ECO stage
proc hold_flat_mean {} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set total 0.0
  set count 0
  set times [dict create]
  dict for {pin corners} $latencies {
    if {![dict exists $corners ss]} continue
    set time [sta::time_sta_ui [dict get $corners ss]]
    dict set times [string map {\\ {}} [get_full_name $pin]] $time
    set total [expr {$total + $time}]
    incr count
  }
  set tile_flops [top_tile_flops]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == mxu_tile" *]] {
    if {[get_property $pin lib_pin_name] ne "clk"} continue
    set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk ss]]
    set tree [top_tile_tree ss max [top_tile_clock_slew $pin]]
    set total [expr {$total + $tile_flops * ($arrival + $tree - 6.0)}]
    incr count $tile_flops
  }
  return [list [expr {$total / $count}] $times]
}

# Strip gates get delay pads of the master that the tree stage used, in
# its own Vt or in SLVT, placed on the gate. Each kind of pad is counted
# at the median delay of the tree stage's strip pads; the SLVT delay is
# read by swapping the median pad to SLVT and back. A gate whose lead on
# the flat mean exceeds 40 ps gets up to three pads, chosen so that its
# lead comes closest to 35 ps: the middle of the plan's 30 to 40 ps, and
# 15 ps inside sign-off's port-register window, whose mean lies about
# 12 ps before the flat mean.
lassign [hold_flat_mean] mean register_times
set strip_pads {}
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![regexp {^u_input_stage\.g_(act|wgt)} [$inst getName]]} continue
  set times {}
  foreach sink [hold_clock_sinks [[$inst findITerm GCLK] getNet]] {
    set name [string map {\\ {}} "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
    if {[dict exists $register_times $name]} {
      lappend times [dict get $register_times $name]
    }
  }
  if {![llength $times]} {
    error "eco_hold: no clock arrival below strip gate [$inst getName]"
  }
  lappend gates [list $inst [tcl::mathfunc::min {*}$times]]
  foreach pad [hold_buffers_ahead [$inst findITerm CLK]] {
    if {![string match clk_pad_* [$pad getName]]} break
    set name [string map {\\ {}} [$pad getName]]
    lappend strip_pads [list [expr {[hold_clock_arrival $name/Y] - [hold_clock_arrival $name/A]}] $pad]
  }
}
if {[llength $gates] != 12} {
  error "eco_hold: [llength $gates] strip gates found, 12 expected"
}
if {![llength $strip_pads]} {
  error "eco_hold: no delay pad ahead of any strip gate to measure"
}
lassign [lindex [lsort -real -index 0 $strip_pads] [expr {[llength $strip_pads] / 2}]] pad_delay median_pad
set pad_master [$median_pad getMaster]
if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$pad_master getName] -> pad_base]} {
  error "eco_hold: strip pad master [$pad_master getName] is not RVT or LVT"
}
set pad_fast_master [[ord::get_db] findMaster ${pad_base}_ASAP7_75t_SL]
set median_name [string map {\\ {}} [$median_pad getName]]
set held [$median_pad isDoNotTouch]
$median_pad setDoNotTouch 0
replace_cell $median_name [$pad_fast_master getName]
set pad_fast_delay [expr {[hold_clock_arrival $median_name/Y] - [hold_clock_arrival $median_name/A]}]
replace_cell $median_name [$pad_master getName]
$median_pad setDoNotTouch $held
if {!($pad_fast_delay > 0.0 && $pad_fast_delay < $pad_delay)} {
  error [format "eco_hold: SLVT pad reads %.1f ps against %.1f ps" $pad_fast_delay $pad_delay]
}

set strip_lead_limit 40.0
set strip_lead_goal  35.0
set added_pads 0
foreach entry $gates {
  lassign $entry inst earliest
  set lead [expr {$mean - $earliest}]
  set best {0 0}
  if {$lead > $strip_lead_limit} {
    set best_miss 1e9
    for {set slow 0} {$slow <= 3} {incr slow} {
      for {set fast 0} {$slow + $fast <= 3} {incr fast} {
        set miss [expr {abs($lead - $slow * $pad_delay - $fast * $pad_fast_delay - $strip_lead_goal)}]
        if {$miss < $best_miss - 1e-9} {
          set best_miss $miss
          set best [list $slow $fast]
        }
      }
    }
  }
  lassign $best slow fast
  set masters [concat [lrepeat $slow $pad_master] [lrepeat $fast $pad_fast_master]]
  foreach master $masters {
    set clock_pin [$inst findITerm CLK]
    set feed [$clock_pin getNet]
    set name clk_pad_strip_[incr added_pads]
    set pad [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    lassign [$inst getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    $clock_pin disconnect
    [$pad findITerm A] connect $feed
    [$pad findITerm Y] connect $net
    $clock_pin connect $net
    $pad setDoNotTouch 1
  }
  lappend clock_lines [format "strip gate %s: earliest register %.1f ps, %.1f ps before the flat mean %.1f ps; pads added %d of %.1f ps and %d of %.1f ps (SLVT), lead about %.1f ps" \
    [$inst getName] $earliest $lead $mean $slow $pad_delay $fast $pad_fast_delay \
    [expr {$lead - $slow * $pad_delay - $fast * $pad_fast_delay}]]
}

# Late tiles: Vt swaps ahead of the clock pin
set tile_latest_limit 580.0
set tile_swaps 0
proc hold_tile_latest {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set late ""
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    if {[lindex $key 0] eq "clk" && [lindex $key 1] eq "ss"} {
      set late [sta::time_sta_ui $time]
    }
  }
  return [expr {$late + [top_tile_tree ss max [top_tile_clock_slew $pin] 1]}]
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == mxu_tile" *]] {
  if {[get_property $pin lib_pin_name] ne "clk"} continue
  set before_latest [hold_tile_latest $pin]
  if {$before_latest <= $tile_latest_limit} continue
  set now $before_latest
  set swapped {}
  foreach driver [hold_buffers_ahead [sta::sta_to_db_pin $pin] 10 3] {
    if {$now <= $tile_latest_limit} break
    set master [[$driver getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} continue
    set target [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$target eq "NULL"} continue
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    replace_cell [string map {\\ {}} [$driver getName]] [$target getName]
    $driver setDoNotTouch $held
    incr tile_swaps
    lappend swapped "[$driver getName] $master"
    set now [hold_tile_latest $pin]
  }
  lappend clock_lines [format "tile %s: latest flop %.1f -> %.1f ps at SS (limit %.0f), swapped to SLVT: %s" \
    [regsub {/clk$} [get_full_name $pin] {}] $before_latest $now $tile_latest_limit [join $swapped {, }]]
}

# The port budgets count from the mean clock arrival: read again
source $top_out/eco_merged.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
lassign [hold_flat_mean] mean_after
lappend clock_lines [format "%d leaf buffers moved, %d strip pads added, %d tile clock buffers swapped; flat mean %.1f -> %.1f ps (unrouted estimate)" \
  [llength $clock_moved] $added_pads $tile_swaps $mean $mean_after]
foreach line $clock_lines {
  puts "eco_hold: $line"
}
lappend summary [hold_summary "merged mode, clock corrected"]

# Hold buffers, on the fix stage's extraction
catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 2} message
puts $message
lappend summary [hold_summary "merged mode, after repair"]
top_read_sdc func
lappend summary [hold_summary "func, before route"]

# ----------------------------------------------------------------------------
# Legalization and incremental route
# ----------------------------------------------------------------------------

# New cells, cells resized to another footprint and the moved clock
# leaves are routed again; every other cell (Vt swaps too) keeps its
# wires (eco_route.tcl)
set counts [eco_route_legalize $before {} $clock_moved]
set added   [dict get $counts added]
set resized [dict get $counts resized]
puts "eco_hold: $added new cells, $resized resized to another footprint, [llength $clock_moved] clock leaves moved"
eco_route_detailed 5_hold

write_db $top_out/5_hold.odb

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $top_out/5_hold.spef
read_spef $top_out/5_hold.spef
top_read_sdc func
lappend summary [hold_summary "func, routed and extracted"]

report_check_types -max_slew -max_capacitance -max_fanout -violators -corner ss \
  > $top_out/reports/5_hold_electrical.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner ff \
  >> $top_out/reports/5_hold_electrical.txt
set file [open $top_out/reports/5_hold.txt w]
puts $file "cells added $added, resized to another footprint $resized"
foreach line $clock_lines {
  puts $file $line
}
foreach line $summary {
  puts $file $line
}
close $file
top_report 5_hold
top_clock_report $top_out/reports/5_hold_clock.txt

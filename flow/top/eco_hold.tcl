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
# cells' nets.

source flow/top/session.tcl
set_thread_count $kit_threads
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

# Hold buffers, on the fix stage's extraction
catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 2} message
puts $message
lappend summary [hold_summary "merged mode, after repair"]
top_read_sdc func
lappend summary [hold_summary "func, before route"]

# ----------------------------------------------------------------------------
# Legalization and incremental route
# ----------------------------------------------------------------------------

# New cells and cells resized to another footprint move and are routed
# again; every other cell (Vt swaps too) is locked and keeps its wires
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    incr added
    continue
  }
  set old [dict get $before $name]
  if {[regsub {_(R|L|SL)$} $old {}] ne [regsub {_(R|L|SL)$} $master {}]} {
    lappend changed $inst
    incr resized
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco_hold: $added new cells, $resized resized to another footprint"

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -allow_congestion

# On DRT-1231 (a pin without an access point), the nets on the named
# pin's cell lose their wires and the route runs again, as in the fix
# stage
proc hold_unreachable_pins {log} {
  set pins {}
  if {![file readable $log]} {
    return $pins
  }
  set stream [open $log r]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  return [lsort -unique $pins]
}

set hold_log $top_out/logs/5_hold.log
set cleared {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $top_out/reports/5_hold_drc.rpt -verbose 1 -droute_end_iter 20} message]} {
    break
  }
  set pins [lmap pin [hold_unreachable_pins $hold_log] {
    if {[lsearch -exact $cleared $pin] >= 0} continue
    set pin
  }]
  if {$attempt >= 4 || ![string match "*DRT-1231*" $message] || ![llength $pins]} {
    error "eco_hold: detailed route failed on attempt $attempt: $message"
  }
  foreach pin $pins {
    lappend cleared $pin
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    foreach other [[$iterm getInst] getITerms] {
      set other_net [$other getNet]
      if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL" && [$other_net getWire] ne "NULL"} {
        puts "eco_hold: attempt $attempt, pin $pin without access, wires of [$other_net getName] removed"
        odb::dbWire_destroy [$other_net getWire]
      }
    }
  }
  global_route -start_incremental
  global_route -end_incremental -allow_congestion
}

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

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
foreach line $summary {
  puts $file $line
}
close $file
top_report 5_hold
top_clock_report $top_out/reports/5_hold_clock.txt

# ============================================================================
# eco_fix.tcl     serow_mxu last-violation ECO on the ECO stage's database
# ============================================================================
#
# The ECO stage (eco.tcl) balances the strip registers, repairs hold and
# setup on the route's parasitics and routes its changes. Its own route
# moves wires again, so that a few paths and slews it had met are missed
# once the result is extracted (run e9: setup -2.6 ps on one drain path,
# 17 slew misses at SS, worst 388 ps at a strip repeater's input). This
# stage repairs those on the ECO stage's extracted parasitics, with
# margins for the next route, and routes the changes.

source flow/top/session.tcl
set_thread_count $kit_threads
top_open 5_eco
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
kit_set_rc
top_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
read_spef $top_out/5_eco.spef

# The merged mode that the ECO stage wrote (func without the false path
# from the compute scan inputs), with scan_en and test_mode left free: it
# times each register's functional and scan paths together. A false path
# cannot be taken back in a session, so the merged mode comes first and
# the functional mode is read only for the setup repair at the end.
proc fix_read_merged {} {
  global top_out
  if {![file readable $top_out/eco_merged.sdc]} {
    error "eco_fix: $top_out/eco_merged.sdc, written by the ECO stage, is missing"
  }
  source $top_out/eco_merged.sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
}

proc fix_summary {label} {
  set line [format "%-28s setup %7.1f ps (ss)  hold %7.1f ps (ff)" $label \
    [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
  puts "eco_fix: $line"
  return $line
}

fix_read_merged
set summary [list [fix_summary "merged mode, before"]]
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner ss \
  > $top_out/reports/5_fix_electrical_before.txt

# ----------------------------------------------------------------------------
# Clock buffers that drive nothing
# ----------------------------------------------------------------------------

# The tree stage splits spread clock nets (htree_split_spread) before it
# balances the groups, and the balance moves some tiles' clock pins to
# other taps. A split buffer whose only sinks moved is left driving
# nothing: in run e9 clk_split_8 stood about 240 um from its feed, and the
# wire to it was the pin over the slew limit at TT and FF (327 ps). Such
# buffers are taken out, with the wire of the net that fed them.
remove_fillers
global_route -start_incremental

set removed {}
set dangling 1
while {$dangling} {
  set dangling 0
  foreach inst [$block getInsts] {
    if {![string match clk_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      incr loads [llength [$net getBTerms]]
    }
    if {$loads} continue
    set input [$inst findITerm A]
    set feed [$input getNet]
    $inst setDoNotTouch 0
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
    }
    lappend removed "[$inst getName] ([[$inst getMaster] getName] at [join [$inst getLocation] {, }])"
    odb::dbInst_destroy $inst
    if {$feed ne "NULL" && [$feed getWire] ne "NULL"} {
      odb::dbWire_destroy [$feed getWire]
    }
    set dangling 1
  }
}
puts "eco_fix: [llength $removed] clock buffers without loads taken out: [join $removed {; }]"

# ----------------------------------------------------------------------------
# Repair on the ECO stage's extracted parasitics
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Strip repeaters. The clone stage drives each broadcast from the strip
# with an INVx3 (or BUFx4f) over about 66 um of channel to the middle
# repeater. Routed, that wire gave up to 388 ps of slew at the middle
# repeater's input at SS (run e9); on the same extracted wire an INVx8
# driver gave 279 ps and the worst of the ten worst 288 ps (trial on run
# e9's ECO database). A driver is resized in place, so that the wire's
# extracted parasitics stay valid for the repairs below: every strip
# repeater whose loads see more than 80% of the limit (256 ps) at SS
# becomes the x8 cell of its kind and Vt.
set strip_resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {_reg(_strip_\d+)?_(drive|middle)$} $name]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(INV|BUF)x\d+f?_ASAP7_75t_(R|L|SL)$} $master -> kind vt]} continue
  set sta_name [string map {\\ {}} $name]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $sta_name/Y]] \
    -filter "direction == input"]
  set worst 0.0
  foreach pin $loads {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= 256.0} continue
  set target ${kind}x8_ASAP7_75t_$vt
  if {[[ord::get_db] findMaster $target] eq "NULL"} {
    error "eco_fix: no cell $target for $sta_name"
  }
  replace_cell $sta_name $target
  set after 0.0
  foreach pin $loads {
    set after [expr {max($after, [get_property $pin slew_max])}]
  }
  lappend strip_resized [format "%s %s -> %s: %.1f -> %.1f ps" $sta_name $master $target $worst $after]
}
puts "eco_fix: [llength $strip_resized] strip repeaters resized"
foreach line $strip_resized {
  puts "eco_fix:   $line"
}

# Slew, capacitance and fanout with a margin of 10% (288 ps of 320), since
# the route that follows moves wires again: the ECO stage repaired without
# a margin, and its route left 17 pins over the limit.
repair_design -slew_margin 10 -cap_margin 10

# Hold in the merged mode, then setup in the functional mode with a
# margin of 10 ps: the ECO stage's route cost up to 4 ps on paths that its
# repair had met (u_drain.d1_address[2]_reg, +1.1 ps before, -2.6 after).
catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 2} message
puts $message
top_read_sdc func
lappend summary [fix_summary "func, before setup repair"]
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_buffer_removal

# ----------------------------------------------------------------------------
# Legalization and incremental route
# ----------------------------------------------------------------------------

# Only new and resized cells move; every other cell is locked while the
# placer legalizes, and its wires stay.
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    incr added
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco_fix: $added new cells, $resized resized"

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

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO did not touch. The pins it names are read back from this
# stage's log; the nets on each such pin's cell lose their wires, and the
# route runs again. Only the named cell's nets are cleared: the ECO stage
# of run e9 also cleared every net of every cell on the pin's net, a scan
# enable, and its second route started from 23,109 violations (103 minutes).
proc fix_unreachable_pins {log} {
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

set fix_log $top_out/logs/5_fix.log
set cleared {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $top_out/reports/5_fix_drc.rpt -verbose 1 -droute_end_iter 20} message]} {
    break
  }
  set pins [lmap pin [fix_unreachable_pins $fix_log] {
    if {[lsearch -exact $cleared $pin] >= 0} continue
    set pin
  }]
  if {$attempt >= 4 || ![string match "*DRT-1231*" $message] || ![llength $pins]} {
    error "eco_fix: detailed route failed on attempt $attempt: $message"
  }
  foreach pin $pins {
    lappend cleared $pin
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    foreach other [[$iterm getInst] getITerms] {
      set other_net [$other getNet]
      if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL" && [$other_net getWire] ne "NULL"} {
        puts "eco_fix: attempt $attempt, pin $pin without access, wires of [$other_net getName] removed"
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

write_db $top_out/5_fix.odb

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $top_out/5_fix.spef
read_spef $top_out/5_fix.spef
top_read_sdc func
lappend summary [fix_summary "func, routed and extracted"]

report_check_types -max_slew -max_capacitance -max_fanout -violators -corner ss \
  > $top_out/reports/5_fix_electrical.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner ff \
  >> $top_out/reports/5_fix_electrical.txt
set file [open $top_out/reports/5_fix.txt w]
puts $file "clock buffers without loads taken out: [llength $removed]"
foreach line $removed {
  puts $file "  $line"
}
puts $file "strip repeaters resized: [llength $strip_resized]"
foreach line $strip_resized {
  puts $file "  $line"
}
puts $file "cells added $added, resized $resized"
foreach line $summary {
  puts $file $line
}
close $file
top_report 5_fix
top_clock_report $top_out/reports/5_fix_clock.txt

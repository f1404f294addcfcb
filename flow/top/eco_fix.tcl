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
source flow/top/eco_route.tcl
set_thread_count $top_threads
top_open 5_eco
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
kit_set_rc
top_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0   ;# as grt.tcl: no reserve on M6 and M7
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
# buffers are taken out, with the wire of the net that fed them. The tree
# stage now takes them out before any wire is routed (in run e18 this
# stage found 13, and the reroute of their feed nets made tile column 0's
# clock up to 19 ps later), so this stays as a guard and should find none.
remove_fillers
global_route -start_incremental

set removed [top_remove_idle_clock_buffers 1]
puts "eco_fix: [llength $removed] clock buffers without loads taken out: [join $removed {; }]"

# ----------------------------------------------------------------------------
# Repair on the ECO stage's extracted parasitics
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

set strip_resized {}
# Slew: drivers resized in place. The misses of run e9 lie at the ends of
# nets that the router took round the crowded M6 and M7 over the west
# strip and the first tile column, up to three times their Manhattan
# length (act_data_q[987]: 206 um for 66). Routed again, such a net is
# a lottery: a first version of this stage resized 141 strip drivers and
# repaired slew with buffers, and the new routes came out longer still
# (627 ps at SS at act_data_q[987]'s repeater, under 320 in e9). Here an
# inverter whose net sees more than 90% of the slew limit (288 of 320 ps
# at SS) is resized to the
# largest of x8, x6, x5 and x4 of its Vt that keeps its wires: the same
# orientation (N or FS), its origin where it was or moved left by up to
# its growth in sites, free sites under it, and every via and M1 shape of
# its input and output nets inside the old cell landing on the new cell's
# A and Y pins. Nothing is routed again, so the extracted parasitics stay
# valid. Where no larger inverter fits, the same inverter in SLVT takes
# its place. The tiles' and SRAMs' pins are judged by their own views'
# limits and left out here. An inverter still over the limit itself
# (320 ps) becomes x8 where the legalizer finds room, and its nets alone
# are routed again.
set fix_slew_limit 288.0
set site_rows [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set bb [$inst getBBox]
  for {set y [$bb yMin]} {$y < [$bb yMax]} {incr y 270} {
    dict lappend site_rows $y [list [$bb xMin] [$bb xMax] $inst]
  }
}
proc fix_free {rows y x0 x1 self} {
  if {![dict exists $rows $y]} {
    return 1
  }
  foreach entry [dict get $rows $y] {
    lassign $entry a b inst
    if {$inst ne $self && $a < $x1 && $x0 < $b} {
      return 0
    }
  }
  return 1
}
# The master's pin boxes, placed at an origin in orientation R0 or MX
proc fix_pin_boxes {master pin x y orient} {
  set height [$master getHeight]
  set boxes {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] ne "M1"} continue
      set y0 [$geometry yMin]
      set y1 [$geometry yMax]
      if {$orient eq "MX"} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      lappend boxes [list [expr {$x + [$geometry xMin]}] [expr {$y + $y0}] \
        [expr {$x + [$geometry xMax]}] [expr {$y + $y1}]]
    }
  }
  return $boxes
}
proc fix_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
# Every via and M1 shape of the net inside the cell lands on one of the boxes
proc fix_lands {net cell boxes} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  set landed 0
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {![fix_overlap $box $cell]} continue
      if {[$shape isVia]} {
        if {[[[$shape getTechVia] getBottomLayer] getName] ne "M1"} continue
      } elseif {[[$shape getTechLayer] getName] ne "M1"} {
        continue
      }
      set on 0
      foreach pin_box $boxes {
        if {[fix_overlap $box $pin_box]} {
          set on 1
        }
      }
      if {!$on} {
        return 0
      }
      incr landed
    }
  }
  return [expr {$landed > 0}]
}

set in_place {}
set slew_kept {}
set site_width 54
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^INVx(\d+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} continue
  if {$size >= 8 || [$inst isDoNotTouch]} continue
  set sta_name [string map {\\ {}} [$inst getName]]
  set net [[$inst findITerm Y] getNet]
  set input_net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || $input_net eq "NULL"} continue
  # Pins of the tiles and SRAMs carry their own views' limits: left out
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $sta_name/Y]]] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst <= $fix_slew_limit} continue
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set bb [$inst getBBox]
  set cell [list [$bb xMin] [$bb yMin] [$bb xMax] [$bb yMax]]
  set chosen ""
  if {$orient eq "R0" || $orient eq "MX"} {
    foreach bigger {8 6 5 4} {
      if {$bigger <= $size} continue
      set target [[ord::get_db] findMaster INVx${bigger}_ASAP7_75t_$vt]
      if {$target eq "NULL"} continue
      # Shifted left by whole sites at most the growth, so that both
      # pins' wires still land on the new cell
      set growth [expr {([$target getWidth] - [$master getWidth]) / $site_width}]
      for {set k 0} {$k <= $growth} {incr k} {
        set new_x [expr {$x - $k * $site_width}]
        if {![fix_free $site_rows [$bb yMin] $new_x [expr {$new_x + [$target getWidth]}] $inst]} continue
        if {![fix_lands $net $cell [fix_pin_boxes $target Y $new_x $y $orient]]} continue
        if {![fix_lands $input_net $cell [fix_pin_boxes $target A $new_x $y $orient]]} continue
        set chosen [list $target $new_x]
        break
      }
      if {$chosen ne ""} break
    }
  }
  if {$chosen eq "" && $vt ne "SL"} {
    # No room: the same inverter in SLVT, whose footprint and pins are
    # the same, drives harder
    set chosen [list [[ord::get_db] findMaster INVx${size}_ASAP7_75t_SL] $x]
  }
  if {$chosen eq "" && $worst > 320.0 && $size < 8} {
    # Over the limit itself with no room: the x8 inverter is placed by the
    # legalizer and its nets are routed again, a net at a time
    set target INVx8_ASAP7_75t_$vt
    replace_cell $sta_name $target
    lappend slew_kept [format "%s %s -> %s, moved and routed again: %.1f ps before" $sta_name [$master getName] $target $worst]
    continue
  }
  if {$chosen eq ""} {
    lappend slew_kept [format "%s %s: %.1f ps, no larger or faster inverter fits in place" $sta_name [$master getName] $worst]
    continue
  }
  lassign $chosen target new_x
  $inst swapMaster $target
  if {$new_x != $x} {
    $inst setLocation $new_x $y
  }
  dict lappend site_rows [$bb yMin] [list $new_x [expr {$new_x + [$target getWidth]}] $inst]
  set after 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $sta_name/Y]]] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set after [expr {max($after, [get_property $pin slew_max])}]
  }
  lappend in_place $inst
  lappend strip_resized [format "%s %s -> %s, %d sites left: %.1f -> %.1f ps" $sta_name [$master getName] \
    [$target getName] [expr {($x - $new_x) / $site_width}] $worst $after]
}
puts "eco_fix: [llength $strip_resized] inverters resized in place, [llength $slew_kept] left"
foreach line [concat $strip_resized $slew_kept] {
  puts "eco_fix:   $line"
}

# Hold in the merged mode, then setup in the functional mode with a
# margin of 10 ps: the ECO stage's route cost up to 4 ps on paths that its
# repair had met (u_drain.d1_address[2]_reg, +1.1 ps before, -2.6 after).
# The setup repair sizes and swaps Vt but inserts no buffer: rebuffering
# builds each net's tree from its global route, and in run e21 it stopped
# the stage (RSZ-0074, u_requantizer.g_round[11].fraction_k[15]_reg/QN:
# "found route to 1 pins, expected 3") on a net whose stored route it
# could not follow after the ECO stage's detailed route. The repair here
# is a 10 ps margin on a routed design, 2 endpoints in e21 and 8 in e18.
catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 2} message
puts $message
top_read_sdc func
lappend summary [fix_summary "func, before setup repair"]
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_buffer_removal -skip_buffering

# ----------------------------------------------------------------------------
# Legalization and incremental route
# ----------------------------------------------------------------------------

# Only new cells and cells resized to another footprint move, and only
# their nets are routed again (eco_route.tcl). Every other cell keeps its
# wires: those resized in place above, and those whose Vt alone changed
# (the same footprint and pins).
set kept [dict create]
foreach inst $in_place {
  dict set kept [$inst getName] [[$inst getMaster] getName]
}
set counts [eco_route_legalize $before $kept]
set added   [dict get $counts added]
set resized [dict get $counts resized]
set swapped [dict get $counts swapped]
puts "eco_fix: $added new cells, $resized resized to another footprint, [llength $in_place] resized in place, $swapped Vt swaps"
eco_route_detailed 5_fix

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
puts $file "inverters resized in place: [llength $strip_resized], over the margin and left: [llength $slew_kept]"
foreach line [concat $strip_resized $slew_kept] {
  puts $file "  $line"
}
puts $file "cells added $added, resized to another footprint $resized, Vt swaps $swapped"
foreach line $summary {
  puts $file $line
}
close $file
top_report 5_fix
top_clock_report $top_out/reports/5_fix_clock.txt

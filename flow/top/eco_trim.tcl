# ============================================================================
# eco_trim.tcl     serow_mxu port-register clock trim by Vt, then a last
#                  slew repair and hold round where the earlier stages
#                  left a miss, routed together
# ============================================================================
#
# Sign-off holds each register on a port path within 50 ps (5% of the
# period) of the mean clock arrival at every corner. The fix stage took
# out three clock buffers that drove nothing, which brought a few hundred
# drain registers earlier and the mean with them (499.6 ps at SS), and
# left act_hdr_valid_q_reg 50.8 ps late in sign-off's reading of run
# e10's fix stage. Its leaf, clk_split_96, is a BUFx12f at the end of a
# long wire. Here each port register later than the mean by more than
# 45 ps at SS gets the clock buffers that drive it directly swapped to
# SLVT, nearest first, at most two and only buffers that drive four
# clock pins or fewer, so that the mean and other registers barely move.
# A Vt swap keeps the footprint and pins, so nothing is routed again and
# the extracted parasitics stay valid.

source flow/top/session.tcl
source flow/top/eco_route.tcl
set_thread_count $top_threads
top_open 5_hold
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
kit_set_rc
top_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0   ;# as grt.tcl: no reserve on M6 and M7
read_spef $top_out/5_hold.spef

# The merged mode of the ECO stage (func without the false path from the
# compute scan inputs, scan_en and test_mode free), so that the hold round
# below sees the scan paths too; the functional mode is read for the
# summary at the end, since a false path cannot be taken back
if {![file readable $top_out/eco_merged.sdc]} {
  error "eco_trim: $top_out/eco_merged.sdc, written by the ECO stage, is missing"
}
source $top_out/eco_merged.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

set trim_lead 45.0

# Clock arrival at a pin at SS; after a swap the timing is updated first
set trim_dirty 0
proc trim_arrival {pin} {
  if {$::trim_dirty} {
    sta::find_timing_paths -path_delay max -group_path_count 1
    set ::trim_dirty 0
  }
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $arrival clk ss]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $arrival clk ss]]
}

# Registers on port paths: those that capture from an input port or launch
# to an output port through up to 24 cells (hold buffers included), the
# tiles and SRAMs aside, from every port but the clocks and the two that
# the functional mode holds constant (scan_en reaches every scan flop)
proc trim_search {net forward} {
  set found {}
  set seen [dict create]
  set front [list $net]
  for {set depth 0} {$depth <= 24 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} continue
        dict set seen [$inst getName] 1
        if {[$inst findITerm CLK] ne "NULL"} {
          lappend found $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set front $next
  }
  return $found
}
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  # The clocks, and scan_en and test_mode, which func.sdc holds at 0
  if {[lsearch -exact {clk ring_clk scan_en test_mode} [$bterm getName]] >= 0} continue
  foreach inst [trim_search $net [expr {[$bterm getIoType] eq "INPUT"}]] {
    dict set port_registers [$inst getName] $inst
  }
}
if {[dict size $port_registers] < 1000} {
  error "eco_trim: only [dict size $port_registers] registers on port paths found"
}

set mean [mean_clock_arrival clk ss]
set lines [list [format "mean clock arrival at SS %.1f ps, %d registers on port paths" $mean [dict size $port_registers]]]
set swapped 0
# Registers with no clk arrival (the configuration ring's, on ring_clk)
# are counted and left out; any other failure to read an arrival stops
# the stage
set other_clock 0
dict for {name inst} $port_registers {
  set clock_pin "[string map {\\ {}} $name]/CLK"
  set before [trim_arrival $clock_pin]
  if {$before eq ""} {
    incr other_clock
    continue
  }
  if {$before - $mean <= $trim_lead} continue
  set iterm [$inst findITerm CLK]
  set now $before
  # Up the clock path, nearest buffer first
  set steps 0
  while {$now - $mean > $trim_lead && $steps < 2} {
    incr steps
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
    if {[llength [$net getITerms]] > 5} break
    set master [[$driver getMaster] getName]
    if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} {
      set target [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$target eq "NULL"} break
      set held [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      replace_cell [string map {\\ {}} [$driver getName]] [$target getName]
      $driver setDoNotTouch $held
      set ::trim_dirty 1
      incr swapped
      set now [trim_arrival $clock_pin]
      lappend lines [format "  %s: %s %s -> %s" [string map {\\ {}} $name] [$driver getName] $master [$target getName]]
    }
    set iterm [$driver findITerm A]
  }
  lappend lines [format "%s: %.1f -> %.1f ps (mean %.1f)" [string map {\\ {}} $name] $before $now $mean]
}
set mean_after [mean_clock_arrival clk ss]
lappend lines [format "%d registers on port paths without a clk arrival, left out" $other_clock]
lappend lines [format "%d buffers swapped to SLVT; mean now %.1f ps" $swapped $mean_after]

# ----------------------------------------------------------------------------
# The reset port's paths as sign-off times them
# ----------------------------------------------------------------------------

# rst_n has a max delay of 1000 ps from the port (-ignore_clock_latency),
# and its input delay is set against the mean clock arrival
# (at_mean_arrival), which launches it at the late clock arrival of the
# register nearest the mean (538.4 ps at SS in run e21). In the shift
# mode, test_mode opens the reset bypass (NAND2, OA21 and four wire
# buffers) to tile_reset[0]_reg_fanout_1, and run e21's sign-off timed it
# at -66.4 ps at SS. The flow's stages report setup in the functional
# mode, where the bypass is held off, and the merged mode's worst setup
# lies elsewhere, so no stage looked at it. The merged mode read here
# (test_mode free, after the clock tree, so that at_mean_arrival finds its
# register) times the bypass as sign-off does (-65.7 ps on e21's trim
# database). Each path from rst_n short of 10 ps has its data cells
# swapped to SLVT, registers and clock gates aside, until it meets or none
# is left. A Vt swap keeps the footprint and pins: nothing is routed
# again. ring_rst_n, against ring_clk, is left to sign-off.
set reset_need 10.0
set reset_swaps 0
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach end [find_timing_paths -from [get_ports rst_n] -path_delay max -group_path_count 50 \
                 -endpoint_path_count 1 -sort_by_slack -corner ss] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$slack >= $reset_need} continue
    foreach pin [[$end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      set ref [get_property $cell ref_name]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $ref -> base vt]} continue
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $base]} continue
      set target ${base}_ASAP7_75t_SL
      if {[[ord::get_db] findMaster $target] eq "NULL"} continue
      replace_cell [get_full_name $cell] $target
      incr changed
      incr reset_swaps
      lappend lines [format "reset: %s %s -> %s (path to %s at %.1f ps, held to %.1f)" \
        [get_full_name $cell] $ref $target [get_full_name [$end pin]] $slack $reset_need]
    }
  }
  if {!$changed} break
}
set reset_worst [sta::time_sta_ui [[lindex [find_timing_paths -from [get_ports rst_n] -path_delay max \
  -group_path_count 1 -sort_by_slack -corner ss] 0] slack]]
lappend lines [format "reset: %d cells swapped to SLVT; worst path from rst_n %.1f ps in this reading, held to %.1f ps" \
  $reset_swaps $reset_worst $reset_need]
if {$reset_worst < $reset_need} {
  puts [format "eco_trim: warning: the worst path from rst_n (%.1f ps) is still short of %.1f ps" $reset_worst $reset_need]
}

# ----------------------------------------------------------------------------
# Last slew repair
# ----------------------------------------------------------------------------

# The fix stage resizes an inverter over 90% of the slew limit in place,
# and where no larger inverter fits it takes the same inverter in SLVT; it
# moves an x8 in by the legalizer only where neither is possible. In run
# e21 that left act_data_q[370]_reg_drive (INVx3 between two other strip
# drivers, no free site) at 413.6 ps before its SLVT swap, 375.4 ps
# estimated after it and 366.9 ps at SS on the routed result (330.5 ps at
# FF), against the limit of 320 ps on the input of its channel repeater.
# Here any inverter smaller than x8 that still drives a pin over the limit
# at SS or FF (the tiles' and SRAMs' pins aside, which their views judge)
# becomes the x8 inverter of the same Vt, placed by the legalizer, and its
# nets are routed again with the hold round's route below.
set trim_slew_limit 320.0
proc trim_worst_slew {sta_name} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $sta_name/Y]]] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set slew_drivers {}
foreach inst [$block getInsts] {
  if {![regexp {^INVx(\d+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} continue
  if {$size >= 8 || [$inst isDoNotTouch]} continue
  if {[$inst findITerm Y] eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} continue
  set sta_name [string map {\\ {}} [$inst getName]]
  set worst [trim_worst_slew $sta_name]
  if {$worst > $trim_slew_limit} {
    lappend slew_drivers [list $sta_name [[$inst getMaster] getName] INVx8_ASAP7_75t_$vt $worst]
  }
}

# ----------------------------------------------------------------------------
# Last hold round
# ----------------------------------------------------------------------------

# The hold stage repairs hold to a 5 ps margin at FF on the fix stage's
# parasitics, then routes its buffers, and that route moves the paths
# again: by 3.3 ps in run e18 (+1.7 ps after it) and by 10.5 ps in run
# e19 (-5.5 ps at FF, u_output_queue.read_pointer[0]_reg_fanout_20 into
# out_data[112]_reg, whose capture clock comes 82 ps after the launch at
# FF). A trim by Vt alone, each data-path cell of the worst hold paths
# swapped to a slower Vt, was tried on e19 outside the flow and helped no
# endpoint: those paths are RVT already. So where the hold stage's
# extraction, after the trim above, shows less than 1 ps of hold at FF or
# SS, hold is repaired again here with buffers (5 ps margin) and the new
# cells are routed; otherwise nothing is routed and the hold stage's
# parasitics stay.
set hold_floor 1.0
set editing 0
proc trim_start_edits {} {
  global block before editing
  remove_fillers
  global_route -start_incremental
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set editing 1
}
if {[llength $slew_drivers]} {
  trim_start_edits
  foreach entry $slew_drivers {
    lassign $entry sta_name master target worst
    replace_cell $sta_name $target
    lappend lines [format "slew: %s %s -> %s, %.1f ps before (limit %.1f), moved by the legalizer and routed again" \
      $sta_name $master $target $worst $trim_slew_limit]
  }
} else {
  lappend lines [format "slew: no inverter drives a pin over %.1f ps" $trim_slew_limit]
}
# Hold is read after the slew repair's resizes, which speed their paths up
set hold_before_ff [worst_slack -min -corner ff]
set hold_before_ss [worst_slack -min -corner ss]
lappend lines [format "merged mode before the hold round: setup %.1f ps (ss), hold %.1f ps (ss), %.1f ps (ff)" \
  [worst_slack -max -corner ss] $hold_before_ss $hold_before_ff]
set routed 0
if {min($hold_before_ff, $hold_before_ss) < $hold_floor} {
  if {!$editing} {
    trim_start_edits
  }
  catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 1} message
  puts $message
  lappend lines [format "merged mode after hold repair: setup %.1f ps (ss), hold %.1f ps (ss), %.1f ps (ff)" \
    [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
} else {
  lappend lines [format "hold round: not needed (at least %.1f ps at FF and SS)" $hold_floor]
}
if {$editing} {
  # New cells and cells resized to another footprint are routed; every
  # other cell keeps its wires (eco_route.tcl)
  set counts [eco_route_legalize $before]
  set added [dict get $counts added]
  lappend lines "route: $added new cells, [dict get $counts resized] resized to another footprint"
  eco_route_detailed 5_trim
  set routed 1
}

write_db $top_out/5_trim.odb
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $top_out/5_trim.spef
  read_spef $top_out/5_trim.spef
} else {
  file copy -force $top_out/5_hold.spef $top_out/5_trim.spef
}

top_read_sdc func
lappend lines [format "func: setup %.1f ps (ss), hold %.1f ps (ss), %.1f ps (ff)" \
  [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
foreach line $lines {
  puts "eco_trim: $line"
}
set file [open $top_out/reports/5_trim.txt w]
puts $file [join $lines \n]
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner ss \
  > $top_out/reports/5_trim_electrical.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner ff \
  >> $top_out/reports/5_trim_electrical.txt
top_report 5_trim
top_clock_report $top_out/reports/5_trim_clock.txt

# ============================================================================
# eco_sign.tcl     serow_mxu last round on the trim stage's routed database:
#                  late flops' clock buffers by Vt, hold to a small margin,
#                  read per corner as sign-off reads it
# ============================================================================
#
# The trim stage moves split clock buffers up the tree and puts delay pads
# ahead of the earliest flops' buffers, then repairs hold before its route.
# Its hold round reads the moved and new clock nets without their wires:
# in run e23 the four split buffers moved onto
# clknet_3_5_0_clk_free_south_west_clk_regs (from 10 to 40 fF once
# routed) made the other leaf below it,
# clkbuf_4_10__f_clk_free_south_west_clk_regs, later than that reading,
# and hold from act_hdr_exp_q[*]_reg into u_sequencer.pending_exp_a[*]_reg
# read -13.4 ps at FF on the trim stage's own extraction; the same move
# made clk_split_93's four flops the latest of the top (591.9 ps at SS,
# late and derated, against the flat limit of 590). This stage reads the
# trim stage's extraction once for each corner and
#
#   1. swaps to SLVT the clock buffers nearest each flop of the top that
#      is later than flat_late_goal at SS (at most two, each driving five
#      pins or fewer, as the trim stage's port-register rule); the port
#      registers are left to the trim stage's rule and its routed report
#      (reports/5_trim.txt, the five latest after the mean);
#   2. repairs hold in the merged mode to hold_margin at FF and SS;
#   3. routes the new cells (eco_route.tcl), extracts and reports.
#
# A Vt swap keeps the footprint and pins, so it needs no route; the hold
# buffers do. Where no flop needs a swap and hold holds the margin,
# nothing is routed and the trim stage's parasitics stay.

source flow/top/session.tcl
source flow/top/eco_route.tcl
set_thread_count $top_threads
top_open 5_trim
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
kit_set_rc
top_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0   ;# as grt.tcl: no reserve on M6 and M7

# Once for each corner (see eco_trim.tcl, trim_read_spef)
proc sign_read_spef {file} {
  foreach corner {ss ff} {
    read_spef -corner $corner $file
  }
}
sign_read_spef $top_out/5_trim.spef

# The merged mode of the ECO stage, scan_en and test_mode free, as in the
# trim stage; the functional mode is read for the summary at the end
if {![file readable $top_out/eco_merged.sdc]} {
  error "eco_sign: $top_out/eco_merged.sdc, written by the ECO stage, is missing"
}
source $top_out/eco_merged.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

set flat_late_goal 585.0
set hold_margin    3.0

set lines {}

# ----------------------------------------------------------------------------
# Late flops: clock buffers to SLVT
# ----------------------------------------------------------------------------

# Late arrival at SS (derated, as make check-flat-clock reads it)
proc sign_late {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Swaps to SLVT the buffers nearest a flop's clock pin, at most two, each
# driving five pins or fewer, while reading (a proc of the pin) stays
# above goal. Returns the reading after the swaps.
proc sign_swap_up {inst reading goal} {
  global lines
  set clock_pin "[string map {\\ {}} [$inst getName]]/CLK"
  set now [$reading $clock_pin]
  set iterm [$inst findITerm CLK]
  for {set steps 0} {$steps < 2 && $now > $goal} {incr steps} {
    set net [$iterm getNet]
    if {[llength [$net getITerms]] > 6} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    set master [[$driver getMaster] getName]
    if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} {
      set held [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      replace_cell [string map {\\ {}} [$driver getName]] ${base}_ASAP7_75t_SL
      $driver setDoNotTouch $held
      sta::find_timing_paths -path_delay max -group_path_count 1
      set before $now
      set now [$reading $clock_pin]
      lappend lines [format "  %s: %s %s -> SLVT, %.1f -> %.1f ps" \
        $clock_pin [$driver getName] $master $before $now]
    }
    set iterm [$driver findITerm A]
  }
  return $now
}

set top_flops {}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  lappend top_flops [list [get_property $pin arrival_max_rise] $inst]
}
set top_flops [lsort -real -decreasing -index 0 $top_flops]
if {[llength $top_flops] < 5000} {
  error "eco_sign: only [llength $top_flops] flops of the top found"
}
lappend lines [format "flat window: %d flops of the top from %.1f to %.1f ps at SS (late, derated); late goal %.1f ps" \
  [llength $top_flops] [lindex $top_flops end 0] [lindex $top_flops 0 0] $flat_late_goal]
foreach entry $top_flops {
  lassign $entry late inst
  if {$late <= $flat_late_goal} break
  # A flop whose buffer an earlier swap here already took reads earlier now
  set clock_pin "[string map {\\ {}} [$inst getName]]/CLK"
  if {[sign_late $clock_pin] <= $flat_late_goal} continue
  set after [sign_swap_up $inst sign_late $flat_late_goal]
  lappend lines [format "late flop %s: %.1f -> %.1f ps" $clock_pin $late $after]
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# The margin is small: this reading is sign-off's, and the route below
# touches only the new buffers' nets. Paths within a few ps of the margin
# are left as they are (the west strip's input paths at about 4 ps at FF
# in e23), so that the strip, where routing is crowded, keeps its cells.
set hold_ff [worst_slack -min -corner ff]
set hold_ss [worst_slack -min -corner ss]
lappend lines [format "merged mode before the hold round: setup %.1f ps (ss), hold %.1f ps (ss), %.1f ps (ff)" \
  [worst_slack -max -corner ss] $hold_ss $hold_ff]
set routed 0
if {min($hold_ff, $hold_ss) < $hold_margin} {
  remove_fillers
  global_route -start_incremental
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1} message
  puts $message
  lappend lines [format "merged mode after hold repair: setup %.1f ps (ss), hold %.1f ps (ss), %.1f ps (ff)" \
    [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
  set counts [eco_route_legalize $before]
  lappend lines "route: [dict get $counts added] new cells, [dict get $counts resized] resized to another footprint"
  eco_route_detailed 5_sign
  set routed 1
} else {
  lappend lines [format "hold round: not needed (at least %.1f ps at FF and SS)" $hold_margin]
}

write_db $top_out/5_sign.odb
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $top_out/5_sign.spef
  sign_read_spef $top_out/5_sign.spef
} else {
  file copy -force $top_out/5_trim.spef $top_out/5_sign.spef
}

top_read_sdc func
lappend lines [format "func: setup %.1f ps (ss), hold %.1f ps (ss), %.1f ps (ff)" \
  [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
set latest {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  lappend latest [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
set latest [lsort -real -index 0 $latest]
lappend lines [format "flat window of the top as routed: %.1f ps (%s) to %.1f ps (%s) at SS" \
  {*}[lindex $latest 0] {*}[lindex $latest end]]
foreach line $lines {
  puts "eco_sign: $line"
}
set file [open $top_out/reports/5_sign.txt w]
puts $file [join $lines \n]
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner ss \
  > $top_out/reports/5_sign_electrical.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -corner ff \
  >> $top_out/reports/5_sign_electrical.txt
top_report 5_sign
top_clock_report $top_out/reports/5_sign_clock.txt

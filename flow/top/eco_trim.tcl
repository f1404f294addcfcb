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
# the extracted parasitics stay valid. A register still later than that
# has its own split buffer moved one level up the tree (below), and the
# two clock nets are routed again with the stage's other edits.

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

# The parasitics are read once for each corner. Read once without -corner
# in this two-corner session, they left the fast corner's hold about 6 ps
# kinder than sign-off's, which reads one corner a session: on run e22's
# final database, with the same SPEF (byte for byte, but for its date),
# hold at FF read +4.8 ps so and -1.3 ps per corner, as sign-off did. The
# earlier stages read it once; their hold repair at FF stood on that
# kinder reading, and this stage repairs what it left.
proc trim_read_spef {file} {
  foreach corner {ss ff} {
    read_spef -corner $corner $file
  }
}
trim_read_spef $top_out/5_hold.spef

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

set still_late {}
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
  if {$now - $mean > $trim_lead} {
    lappend still_late [list $name $inst $now]
  }
}
set mean_after [mean_clock_arrival clk ss]
lappend lines [format "%d registers on port paths without a clk arrival, left out" $other_clock]
lappend lines [format "%d buffers swapped to SLVT; mean now %.1f ps" $swapped $mean_after]

# ----------------------------------------------------------------------------
# Edits that need a route
# ----------------------------------------------------------------------------

# Fillers out and the incremental route opened at the first edit that
# moves a cell or changes a net; the cells' masters are kept to find what
# changed (eco_route.tcl)
set editing 0
proc trim_start_edits {} {
  global block before editing
  if {$editing} return
  remove_fillers
  global_route -start_incremental
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set editing 1
}

# The driver of a net, or "" if it has none among the cells
proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Clock moves: split buffers up the tree, delay pads ahead of them
# ----------------------------------------------------------------------------

# Two readings ask for clock moves that a Vt swap cannot give.
#
# Port registers. In run e22 the swaps above left act_hdr_valid_q_reg
# 59.7 ps after the mean at SS in sign-off's reading (limit 50). Its clock
# comes from clk_split_86, a BUFx12f beside it in the west strip (x = 11
# um) that drives it alone, fed from the leaf buffer
# clkbuf_4_11__f_clk_free_south_west_clk_regs 73 um away (x = 84 um): at
# SS that leaf buffer takes 31.6 ps and its long net 20.7 ps more to the
# split buffer.
#
# The flat window. The engine's clock is held to 590 ps of insertion and
# 100 ps of skew at SS over every flop, the tiles' included (make
# check-flat-clock, on the late, derated arrivals). On e22's final
# database only 33 of the top's 8,178 flops lay outside 495 to 585 ps:
# the latest three (603.1, 597.2 and 591.0 ps: u_sequencer.pending_exp_a[1]_reg,
# act_hdr_valid_q_reg and ctl_beat_reg) on split buffers of the same far
# leaf net, and the earliest (474.3 to 486.1 ps) the clones of
# ctl_exp_a[*]_reg, each on a split buffer of its own; the tiles' flops
# lay within 538 to 570 ps.
#
# So: (a) a port register still more than trim_lead after the mean, and a
# flop of the top later than flat_late_goal, has the split buffer that
# drives its clock net (with at most three other clock pins) moved one
# level up the tree, to the net that feeds the buffer ahead of it: one
# buffer less on its clock path, at the cost of a second long wire on the
# upper net, whose other loads come a few ps later. (b) A flop of the
# top earlier than flat_early_goal has a delay pad (the hold stage's
# strip pad, a BUFx2) put ahead of the buffer that drives its clock net,
# where every flop on that net stays before flat_late_goal. Either is
# made only where the setup slack that it takes (into the flops for a
# move, out of them for a pad) leaves move_setup_reserve. The moved and
# new clock nets lose their wires and are routed with the stage's other
# edits; the hold round below reads the new clock arrivals (the new nets
# on pin loads alone until this stage's extraction, reports/5_trim.txt).
set flat_late_goal  585.0
set flat_early_goal 492.0
set move_setup_reserve 5.0
set pad_estimate 30.0

# The buffer that drives the clock net of a flop, with the net's other
# clock pins, or "" where the driver is not a buffer or drives more than
# four pins
proc trim_split_of {inst} {
  set leaf [[$inst findITerm CLK] getNet]
  set split [trim_driver $leaf]
  if {$split eq "" || ![regexp {^BUF} [[$split getMaster] getName]]} {
    return ""
  }
  if {[llength [$leaf getITerms]] > 5} {
    return ""
  }
  return $split
}

# The flops on a split buffer's output net
proc trim_split_flops {split} {
  set flops {}
  foreach iterm [[[$split findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops [$iterm getInst]
    }
  }
  return $flops
}

# Worst setup slack into (side in) or out of (side out) a set of flops
proc trim_flop_slack {flops side} {
  set worst 1e9
  foreach inst $flops {
    set name [string map {\\ {}} [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pin_name [[$iterm getMTerm] getName]
      if {$pin_name eq "CLK"} continue
      if {$side eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set slack [get_property [get_pins $name/$pin_name] slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Late arrival (derated, as make check-flat-clock reads it) at a flop's
# clock pin
proc trim_late {inst} {
  return [get_property [get_pins "[string map {\\ {}} [$inst getName]]/CLK"] arrival_max_rise]
}

# Flops of the top (the tiles, SRAMs and clock gates aside) by arrival
set top_flops {}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  lappend top_flops [list [get_property $pin arrival_max_rise] $inst]
}
set top_flops [lsort -real -index 0 $top_flops]
if {[llength $top_flops] < 5000} {
  error "eco_trim: only [llength $top_flops] flops of the top found"
}
lappend lines [format "flat window: %d flops of the top from %.1f to %.1f ps at SS (late, derated); goals %.1f to %.1f ps" \
  [llength $top_flops] [lindex $top_flops 0 0] [lindex $top_flops end 0] $flat_early_goal $flat_late_goal]

# Split buffers to move, each once: the port registers still late, then
# the flops after the late goal
set to_move [dict create]
foreach entry $still_late {
  lassign $entry name inst now
  dict set to_move $inst [format "port register %s %.1f ps after the mean" [string map {\\ {}} $name] [expr {$now - $mean}]]
}
foreach entry [lreverse $top_flops] {
  lassign $entry late inst
  if {$late <= $flat_late_goal} break
  if {![dict exists $to_move $inst]} {
    dict set to_move $inst [format "%s at %.1f ps (late goal %.1f)" [string map {\\ {}} [$inst getName]] $late $flat_late_goal]
  }
}
set moved_splits {}
set moved_clock_nets {}
dict for {inst why} $to_move {
  set split [trim_split_of $inst]
  if {$split eq ""} {
    lappend lines "clock move: $why: no split buffer of its own, left"
    continue
  }
  if {[lsearch -exact $moved_splits $split] >= 0} continue
  set feed [[$split findITerm A] getNet]
  set upper [trim_driver $feed]
  if {$upper eq "" || ![regexp {^BUF} [[$upper getMaster] getName]]} {
    lappend lines "clock move: $why: [$split getName] is not fed by a buffer, left"
    continue
  }
  set up_net [[$upper findITerm A] getNet]
  if {$up_net eq "NULL" || [$up_net getSigType] ne "CLOCK"} {
    lappend lines "clock move: $why: [$upper getName] has no clock net at its input, left"
    continue
  }
  set split_name [string map {\\ {}} [$split getName]]
  set upper_name [string map {\\ {}} [$upper getName]]
  set gain [expr {[trim_arrival $split_name/A] - [trim_arrival $upper_name/A]}]
  set slack [trim_flop_slack [trim_split_flops $split] in]
  if {$slack < $gain + $move_setup_reserve} {
    lappend lines [format "clock move: %s: %s left, setup into its flops %.1f ps against a gain of up to %.1f ps" \
      $why $split_name $slack $gain]
    continue
  }
  trim_start_edits
  set held [list [$split isDoNotTouch] [$feed isDoNotTouch] [$up_net isDoNotTouch]]
  $split setDoNotTouch 0
  $feed setDoNotTouch 0
  $up_net setDoNotTouch 0
  set pin [$split findITerm A]
  $pin disconnect
  $pin connect $up_net
  $split setDoNotTouch [lindex $held 0]
  $feed setDoNotTouch [lindex $held 1]
  $up_net setDoNotTouch [lindex $held 2]
  set ::trim_dirty 1
  lappend moved_splits $split
  foreach net [list $feed $up_net] {
    if {[lsearch -exact $moved_clock_nets $net] < 0} {
      lappend moved_clock_nets $net
    }
  }
  lappend lines [format "clock move: %s: %s from %s (after %s) to %s, up to %.1f ps earlier; setup into its flops %.1f ps" \
    $why $split_name [$feed getName] $upper_name [$up_net getName] $gain $slack]
}

# Delay pads ahead of the buffers of the earliest flops
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set padded {}
set added_pads 0
foreach entry $top_flops {
  lassign $entry early inst
  if {$early >= $flat_early_goal} break
  set label [string map {\\ {}} [$inst getName]]
  set split [trim_split_of $inst]
  if {$split eq ""} {
    lappend lines [format "clock pad: %s at %.1f ps: no buffer of its own, left" $label $early]
    continue
  }
  if {[lsearch -exact $padded $split] >= 0} continue
  set flops [trim_split_flops $split]
  set latest 0.0
  foreach flop $flops {
    set latest [expr {max($latest, [trim_late $flop])}]
  }
  set slack [trim_flop_slack $flops out]
  if {$latest + $pad_estimate > $flat_late_goal || $slack < $pad_estimate + $move_setup_reserve} {
    lappend lines [format "clock pad: %s at %.1f ps: left (latest flop on %s %.1f ps, setup out of its flops %.1f ps)" \
      $label $early [$split getName] $latest $slack]
    continue
  }
  trim_start_edits
  set feed [[$split findITerm A] getNet]
  set name clk_pad_trim_[incr added_pads]
  set pad [odb::dbInst_create $block $pad_master $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  lassign [$split getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set held [list [$split isDoNotTouch] [$feed isDoNotTouch]]
  $split setDoNotTouch 0
  $feed setDoNotTouch 0
  set pin [$split findITerm A]
  $pin disconnect
  [$pad findITerm A] connect $feed
  [$pad findITerm Y] connect $net
  $pin connect $net
  $split setDoNotTouch [lindex $held 0]
  $feed setDoNotTouch [lindex $held 1]
  $pad setDoNotTouch 1
  set ::trim_dirty 1
  lappend padded $split
  if {[lsearch -exact $moved_clock_nets $feed] < 0} {
    lappend moved_clock_nets $feed
  }
  set delay [expr {[trim_arrival $name/Y] - [trim_arrival $name/A]}]
  lappend lines [format "clock pad: %s at %.1f ps: %s ahead of %s (%d flops, latest %.1f ps, setup out %.1f ps), about %.1f ps on pin loads" \
    $label $early $name [$split getName] [llength $flops] $latest $slack $delay]
}
foreach net $moved_clock_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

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
# Here any inverter smaller than x8 that drives a pin over 95% of the
# limit at SS or FF (the tiles' and SRAMs' pins aside, which their views
# judge) becomes the x8 inverter of the same Vt, placed by the legalizer,
# and its nets are routed again with the hold round's route below.
#
# A register's own output is repaired here too. No stage resized one, and
# run e22's sign-off found 16 pins at 324.0 to 325.1 ps at SS, all on
# u_config_live.config_reset_reg_fanout_5_q: an SDFHx1 whose QN drives 15
# cells over 54 um of the compute reset's tree (the flow's reading was
# the same, since slew at SS does not depend on the fast corner). A scan
# flop (SDFHx1 to x3) that drives a pin over 95% of the limit takes the
# next drive of the same Vt, which keeps its pins and function; it is
# placed by the legalizer and routed again like the inverters. The 5%
# leaves room for the route's change of those nets.
set trim_slew_limit 320.0
set trim_slew_goal [expr {0.95 * $trim_slew_limit}]
proc trim_worst_slew {sta_name output} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $sta_name/$output]]] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set slew_drivers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^INVx(\d+)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
    if {$size >= 8} continue
    set output Y
    set target INVx8_ASAP7_75t_$vt
  } elseif {[regexp {^SDFHx(\d)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
    if {$size >= 4} continue
    set output QN
    set target SDFHx[expr {$size + 1}]_ASAP7_75t_$vt
  } else {
    continue
  }
  if {[$inst isDoNotTouch]} continue
  if {[$inst findITerm $output] eq "NULL" || [[$inst findITerm $output] getNet] eq "NULL"} continue
  set sta_name [string map {\\ {}} [$inst getName]]
  set worst [trim_worst_slew $sta_name $output]
  if {$worst > $trim_slew_goal} {
    lappend slew_drivers [list $sta_name $master $target $worst]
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
# endpoint: those paths are RVT already. Part of those moves was the
# reading: the earlier stages read the parasitics once for both corners,
# which leaves FF hold about 6 ps kinder than sign-off's (see
# trim_read_spef), so that e22's hold stage met 5 ps at FF in its own
# reading and sign-off read -1.3 ps on three paths. Here, on the reading
# per corner, where hold is below 1 ps at FF or SS after the trim above,
# it is repaired again with buffers to a 6 ps margin (the route's move of
# 3.3 ps in e18 and a little more) and the new cells are routed; otherwise
# nothing is routed and the hold stage's parasitics stay.
set hold_floor 1.0
set hold_margin 6.0
if {[llength $slew_drivers]} {
  trim_start_edits
  foreach entry $slew_drivers {
    lassign $entry sta_name master target worst
    replace_cell $sta_name $target
    lappend lines [format "slew: %s %s -> %s, %.1f ps before (limit %.1f, repaired over %.1f), moved by the legalizer and routed again" \
      $sta_name $master $target $worst $trim_slew_limit $trim_slew_goal]
  }
} else {
  lappend lines [format "slew: no inverter or scan flop drives a pin over %.1f ps" $trim_slew_goal]
}
# Hold is read after the slew repair's resizes, which speed their paths up
set hold_before_ff [worst_slack -min -corner ff]
set hold_before_ss [worst_slack -min -corner ss]
lappend lines [format "merged mode before the hold round: setup %.1f ps (ss), hold %.1f ps (ss), %.1f ps (ff)" \
  [worst_slack -max -corner ss] $hold_before_ss $hold_before_ff]
set routed 0
set hold_before [expr {min($hold_before_ff, $hold_before_ss)}]
if {$hold_before < $hold_floor || ($editing && $hold_before < $hold_margin)} {
  trim_start_edits
  catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1} message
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
  trim_read_spef $top_out/5_trim.spef
} else {
  file copy -force $top_out/5_hold.spef $top_out/5_trim.spef
}

top_read_sdc func
lappend lines [format "func: setup %.1f ps (ss), hold %.1f ps (ss), %.1f ps (ff)" \
  [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff]]

# The port registers' clocks as routed: the latest after the mean at SS
set ::trim_dirty 1
set mean_routed [mean_clock_arrival clk ss]
set latest {}
dict for {name inst} $port_registers {
  set arrival [trim_arrival "[string map {\\ {}} $name]/CLK"]
  if {$arrival eq ""} continue
  lappend latest [list [expr {$arrival - $mean_routed}] [string map {\\ {}} $name]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $latest] 0 4] {
  lassign $entry lead label
  lappend lines [format "routed: %s %.1f ps after the mean of %.1f ps at SS" $label $lead $mean_routed]
}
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

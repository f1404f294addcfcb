# ============================================================================
# eco.tcl     serow_mxu timing ECO on the routed database
# ============================================================================

source flow/top/session.tcl
source flow/top/eco_route.tcl
set_thread_count $top_threads
top_open 5_route
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
kit_set_rc
top_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0   ;# as grt.tcl: no reserve on M6 and M7
read_spef $top_out/5_route.spef

# The port budgets count from the mean clock arrival, so the constraints
# are read once the extracted parasitics are, and again after every edit
# that moves clock arrivals. Read before the parasitics (run e8), the
# budgets came from placement-free wire delays: the stage reported -4.1 ps
# and sign-off -34.9 ps on the out_credit port path.
#
# The repairs below run in one merged mode: the functional constraints
# with scan_en and test_mode left free, so that each register's functional
# and scan paths are timed together against the functional period. The
# functional mode's false path from the compute chains' scan inputs is
# left out of it: run e8 kept it, and the shift paths from those inputs
# missed hold at sign-off (-67.5 ps at SS from scan_in[16]). The shift
# mode's own constraints would not serve: with scan_en and test_mode held
# at 1, each clock gate's enables are constant and OpenSTA passes no clock
# edge through it, so that 199 of 7,949 clock pins kept a clock (trial of
# this stage on run e8's route). A constraint read later adds to those read
# before, and a false path cannot be taken back, so the functional mode
# itself is read only for the last setup repair.
proc eco_read_merged {} {
  global top_out
  set stream [open constraints/serow_mxu/func.sdc]
  set text [read $stream]
  close $stream
  set line "set_false_path -from \$compute_scan_in\n"
  if {[regexp -all "***=$line" $text] != 1} {
    error "eco: the false path from the compute scan inputs is not in func.sdc once"
  }
  set stream [open $top_out/eco_merged.sdc w]
  puts -nonewline $stream [string map [list $line ""] $text]
  close $stream
  source $top_out/eco_merged.sdc
  unset_case_analysis [get_ports {scan_en test_mode}]
}
eco_read_merged

# ----------------------------------------------------------------------------
# Strip register clocks, balanced on extracted parasitics
# ----------------------------------------------------------------------------

# The tree stage balanced every group to 530 ps on placement estimates, so
# BUFx2 delay pads stand ahead of each strip gate. Routed, the strip
# registers are then clocked at about 600 ps and the far tiles at about
# 480 ps, and the broadcast to the far pair, which starts at the strip
# registers, missed by up to 94.4 ps (run e8, 5_route). The strip
# registers capture ports a few microns away, so they may launch early,
# but sign-off holds port registers within 50 ps of the mean clock arrival
# at every corner. Run e8 took every pad out, which put the earliest strip
# register 65.3 ps ahead of the mean at SS. Here each strip gate loses the
# pads ahead of it one at a time, while its earliest register stays 38 ps
# or less ahead of the mean, counting how the mean itself moves with the
# registers that move. A pad's delay is read from its pins before any is
# taken out.
proc eco_arrival {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrival clk ss]]
}

# The pads ahead of a clock pin, nearest first: {pad delay}
proc eco_pads_ahead {root} {
  set pads {}
  set iterm $root
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "" || ![string match clk_pad_* [[$driver getInst] getName]]} break
    set pad [$driver getInst]
    set name [$pad getName]
    lappend pads [list $pad [expr {[eco_arrival $name/Y] - [eco_arrival $name/A]}]]
    set iterm [$pad findITerm A]
  }
  return $pads
}

# Takes out the pad nearest a clock pin; the net ahead of it takes the pin
# and loses its wire, to be routed again
proc eco_unpad_one {root} {
  set net [$root getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pad [$iterm getInst]
    }
  }
  set ahead [[$pad findITerm A] getNet]
  $pad setDoNotTouch 0
  $net setDoNotTouch 0
  $root disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  $root connect $ahead
  if {[$ahead getWire] ne "NULL"} {
    odb::dbWire_destroy [$ahead getWire]
  }
}

# Clock pins of the registers below a net, through its tree's buffers
proc eco_clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend sinks {*}[eco_clock_sinks $out]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# The incremental route starts before the first edit, so that the global
# router follows every net that the edits and repairs change. Started after
# the repairs (run e8), it left 520 of their nets open, which the detailed
# route then passed over, and LVS failed.
remove_fillers
global_route -start_incremental

set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set registers 0
set total 0.0
set register_times {}
dict for {pin corners} $latencies {
  if {![dict exists $corners ss]} continue
  set time [sta::time_sta_ui [dict get $corners ss]]
  dict set register_times [string map {\\ {}} [get_full_name $pin]] $time
  set total [expr {$total + $time}]
  incr registers
}
if {$registers < 7000} {
  error "eco: only $registers clock pins have a clock arrival"
}

# The strips' lead counts from the mean over every flop, the tiles' too:
# each tile's flops at its pin's arrival plus the view's tree at the pin's
# slew, less the 6 ps between the tile's latest and mean flop (run t8)
set top_mean [expr {$total / $registers}]
set tile_flops [top_tile_flops]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == mxu_tile" *]] {
  if {[get_property $pin lib_pin_name] ne "clk"} continue
  set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk ss]]
  set tree [top_tile_tree ss max [top_tile_clock_slew $pin]]
  set total [expr {$total + $tile_flops * ($arrival + $tree - 6.0)}]
  incr registers $tile_flops
}
set mean [expr {$total / $registers}]
puts [format "eco: mean clock arrival %.1f ps at SS over %d flops, tiles included (%.1f ps over the top's, %.1f ps by the constraints)" \
  $mean $registers $top_mean [mean_clock_arrival clk ss]]

set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![regexp {^u_input_stage\.g_(act|wgt)} [$inst getName]]} continue
  set times {}
  foreach sink [eco_clock_sinks [[$inst findITerm GCLK] getNet]] {
    set name [string map {\\ {}} "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
    if {[dict exists $register_times $name]} {
      lappend times [dict get $register_times $name]
    }
  }
  if {![llength $times]} {
    error "eco: no clock arrival below strip gate [$inst getName]"
  }
  lappend gates [list $inst [tcl::mathfunc::min {*}$times] [llength $times] [eco_pads_ahead [$inst findITerm CLK]]]
}
if {[llength $gates] != 12} {
  error "eco: [llength $gates] strip gates found, 12 expected"
}

set lead_limit 38.0
set shifts [lrepeat [llength $gates] 0.0]
set taken  [lrepeat [llength $gates] 0]
set moved 1
while {$moved} {
  set moved 0
  for {set i 0} {$i < [llength $gates]} {incr i} {
    lassign [lindex $gates $i] inst earliest count pads
    set next [lindex $taken $i]
    if {$next >= [llength $pads]} continue
    set step [lindex $pads $next 1]
    set shift [expr {[lindex $shifts $i] + $step}]
    set new_mean [expr {$mean - $step * $count / double($registers)}]
    if {$new_mean - ($earliest - $shift) > $lead_limit} continue
    lset shifts $i $shift
    lset taken $i [expr {$next + 1}]
    set mean $new_mean
    set moved 1
  }
}
set strip_pads 0
for {set i 0} {$i < [llength $gates]} {incr i} {
  lassign [lindex $gates $i] inst earliest count pads
  for {set k 0} {$k < [lindex $taken $i]} {incr k} {
    eco_unpad_one [$inst findITerm CLK]
  }
  incr strip_pads [lindex $taken $i]
  puts [format "eco: strip gate %s: %d registers from %.1f ps, %d of %d pads out, %.1f ps earlier" \
    [$inst getName] $count $earliest [lindex $taken $i] [llength $pads] [lindex $shifts $i]]
}
puts [format "eco: %d delay pads taken out ahead of 12 strip gates, mean now about %.1f ps" $strip_pads $mean]
eco_read_merged

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# Slew, capacitance and fanout first, on the extracted wires
repair_design

# Hold in the merged mode, then setup in the functional mode
if {![llength [find_timing_paths -from [get_ports {scan_in[16]}] -path_delay min]]} {
  error "eco: the merged mode times no path from scan_in\[16\]"
}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: merged mode before repair  setup %.1f ps  hold %.1f ps" $setup_before $hold_before]
catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 15} message
puts $message
top_read_sdc func
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffer_removal

# ----------------------------------------------------------------------------
# Legalization and incremental route
# ----------------------------------------------------------------------------

# Only new cells and cells resized to another footprint move, and only
# their nets are routed again (eco_route.tcl)
set counts [eco_route_legalize $before]
set changed_count [expr {[dict get $counts added] + [dict get $counts resized]}]
puts "eco: [dict get $counts added] new cells, [dict get $counts resized] resized to another footprint, [dict get $counts swapped] Vt swaps"
eco_route_detailed 5_eco

write_db $top_out/5_eco.odb

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $top_out/5_eco.spef
read_spef $top_out/5_eco.spef
top_read_sdc func

set file [open $top_out/reports/5_eco.txt w]
puts $file [format "merged mode, before repair  setup %8.1f ps  hold %8.1f ps" $setup_before $hold_before]
puts $file [format "func, after repair         setup %8.1f ps  hold %8.1f ps  (%d new or resized cells)" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $changed_count]
close $file
top_report 5_eco
top_clock_report $top_out/reports/5_eco_clock.txt

# ============================================================================
# eco_trim.tcl     serow_mxu port-register clock trim by Vt, no routing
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
set_thread_count $kit_threads
top_open 5_hold
set block [ord::get_db_block]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
kit_set_rc
read_spef $top_out/5_hold.spef
top_read_sdc func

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
lappend lines [format "func: setup %.1f ps (ss), hold %.1f ps (ss), %.1f ps (ff)" \
  [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
foreach line $lines {
  puts "eco_trim: $line"
}
set file [open $top_out/reports/5_trim.txt w]
puts $file [join $lines \n]
close $file

write_db $top_out/5_trim.odb
file copy -force $top_out/5_hold.spef $top_out/5_trim.spef

# ============================================================================
# floorplan.tcl     Tile outline, rows, tracks, taps and pins
# ============================================================================

source flow/common/kit.tcl
set_thread_count $kit_threads
set out build/mxu_tile

read_lef $kit_tech_lef
foreach lef [kit_cell_lefs {L R SL}] {
  read_lef $lef
}
read_verilog $out/synth.v
link_design mxu_tile

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Synthesized cell area and flop count
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}

# Core for 60% utilization once scan and repair have grown the netlist:
#   scan     each DFFHQNx1 becomes an SDFHx1, 0.3645 - 0.2916 = 0.0729 um2
#   repair   buffers, resizing, hold cells and the clock tree, 6% as routed
#   core     (cells + scan) x 1.06 / 0.60, square, on the site grid
set scan_area   [expr {$flops * 0.0729}]
set repair      1.06
set utilization 0.60
set core_side   [expr {sqrt(($cell_area + $scan_area) * $repair / $utilization)}]
set core_side   [expr {ceil($core_side / 0.54) * 0.54}]

# Margin for the edge pins, two rows wide
set margin      0.54
set die_side    [expr {$core_side + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]

source $kit_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Spread ports evenly along one edge, in list order from the south or west
# end, each centred on a routing track of its layer
proc spread_pins {names side layer} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]

  if {$side in {west east}} {
    set low    [$core yMin]
    set high   [$core yMax]
    set tracks [$grid getGridY]
  } else {
    set low    [$core xMin]
    set high   [$core xMax]
    set tracks [$grid getGridX]
  }
  set origin [lindex $tracks 0]
  set pitch  [expr {[lindex $tracks 1] - $origin}]
  set step   [expr {double($high - $low) / [llength $names]}]
  set width  [expr {0.024}]
  set length [expr {0.240}]

  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    set along [expr {double($along) / $dbu}]
    switch $side {
      west  { set location [list 0.0 $along];                                set size [list $length $width] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $along]; set size [list $length $width] }
      south { set location [list $along 0.0];                                set size [list $width $length] }
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Activations on M4 along the west edge
spread_pins [port_names act_*] west M4

# Weights, control and scan inputs on M5 along the north edge
spread_pins [concat [port_names wgt_*] [port_names ctl_*] [port_names scan_in*] [port_names scan_en]] north M5

# Results, clock and scan outputs on M5 along the south edge, clock mid-edge
set results [port_names res_*]
set half    [expr {[llength $results] / 2}]
spread_pins [concat [port_names scan_out*] [lrange $results 0 [expr {$half - 1}]] \
  clk [lrange $results $half end]] south M5

# ----------------------------------------------------------------------------
# Checkpoint and report
# ----------------------------------------------------------------------------

write_db $out/2_floorplan.odb

set report [open $out/reports/2_floorplan.txt w]
puts $report [format "%-24s %10.1f um2" "synthesized cell area" $cell_area]
puts $report [format "%-24s %10d"       "flops"                 $flops]
puts $report [format "%-24s %10.1f um2" "scan growth"           $scan_area]
puts $report [format "%-24s %10.3f um"  "core side"             $core_side]
puts $report [format "%-24s %10.3f um"  "die side"              $die_side]
puts $report [format "%-24s %10.1f %%"  "synthesized utilization" [expr {100.0 * $cell_area / $core_side / $core_side}]]
puts $report [format "%-24s %10d"       "pins"                  [llength [$block getBTerms]]]
close $report

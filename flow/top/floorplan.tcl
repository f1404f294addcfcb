# ============================================================================
# floorplan.tcl     serow_mxu outline, macros, pins and taps
# ============================================================================

source flow/top/session.tcl
top_read_views
read_verilog $top_out/synth.v
link_design serow_mxu

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc master_size {name} {
  global dbu
  set master [[ord::get_db] findMaster $name]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# With the 56.16 um tile of run t8 and channels of about 10 um the tile grid
# is about 4 x 56.2 + 3 x 10.1 = 255 um on a side. A west strip of 12 um
# (activation registers), an east margin of 2 um, a north strip of 10 um
# (weight registers, headers and sequencer) and the south band (the SRAMs'
# height and 21 um for the drain) gave 268.9 x 329.9 um in run e8. Each
# strip counts the 1 um between core and die. Every size is taken from the
# LEFs at run time.
#
# The south band is 18 um taller than the SRAMs need. At 3 um above them
# the drain and requantizer spilled into the channels beside tile row 3,
# where their clock trees ran 130 um and their stage grew from 82 to 295 ps
# on global-route parasitics (run e5).
lassign [master_size mxu_tile] tile_width tile_height
lassign [master_size fakeram_256x64] sram_width sram_height

# The channels between tile columns are 12 um, the plan's most (11.988 um
# on the site grid). At 10 um, run e15's detailed route took the first
# broadcast segments, strip to channel 1, up to 270 um for about 72 (one
# net 65 um on M2 and 71 um on M3, 7.5 kohm): each tile row brings 544
# broadcast nets down from M6 to their channel 1 repeaters, 544 repeater
# outputs leave it, and every via stack must stand in the channel, since
# the tiles block M1 to M5. The far segments then reached 620 ps of slew at
# SS against 320. The west strip is widened from 11 to 14 um for the same
# reason: it holds 544 drivers a tile row beside the tiles' M4 pins.
#
# place_macro moves each tile by a few tens of nanometres onto its own
# grid: run e18's nominal 11.988 um gave channels of up to 12.024 um, over
# the plan's 12. The nominal channel is therefore one site under 12 um,
# and the channels are read back once the tiles stand (below).
set channel_x   [expr {[snap 12.0 $site_width] - $site_width}]
set channel_y   [snap_up 10.0 $row_height]
set pitch_x     [snap_up [expr {$tile_width + $channel_x}] $site_width]
set pitch_y     [snap_up [expr {$tile_height + $channel_y}] $row_height]
set west_strip  [snap_up 14.0 $site_width]
set east_margin [snap_up 1.0 $site_width]
set north_strip [snap_up 9.0 $row_height]
set south_band  [snap_up [expr {$sram_height + 21.0}] $row_height]

set grid_width  [expr {3 * $pitch_x + $tile_width}]
set grid_height [expr {3 * $pitch_y + $tile_height}]
set core_width  [snap_up [expr {$west_strip + $grid_width + $east_margin}] $site_width]
set core_height [snap_up [expr {$south_band + $grid_height + $north_strip}] $row_height]

# The core stands a few rows and sites inside the die, so that the outer
# rails and their vias stay within the die.
set core_x      [expr {19 * $site_width}]
set core_y      [expr {4 * $row_height}]
set die_width   [expr {$core_width + 2 * $core_x}]
set die_height  [expr {$core_height + 2 * $core_y}]

puts [format "outline %.3f x %.3f um, tile pitch %.3f x %.3f um, channels %.3f x %.3f um" \
  $die_width $die_height $pitch_x $pitch_y [expr {$pitch_x - $tile_width}] [expr {$pitch_y - $tile_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Tracks
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# ----------------------------------------------------------------------------
# Tile grid
# ----------------------------------------------------------------------------

# Tile (r, c): row r counts from the north, column c from the west. The
# tiles are found by master, and their row and column read from the names
# of the generate blocks.
array set tile {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mxu_tile"} continue
  if {![regexp {g_row\\?\[(\d+)\\?\]\.g_column\\?\[(\d+)\\?\]} [$inst getName] -> r c]} {
    error "tile [$inst getName] has no row and column in its name"
  }
  set tile($r,$c) $inst
}
if {[array size tile] != 16} {
  error "expected 16 tiles, found [array size tile]"
}

proc tile_instance {r c} {
  global tile
  return $tile($r,$c)
}

proc tile_origin {r c} {
  global core_x core_y west_strip south_band pitch_x pitch_y
  return [list [expr {$core_x + $west_strip + $c * $pitch_x}] \
               [expr {$core_y + $south_band + (3 - $r) * $pitch_y}]]
}

for {set r 0} {$r < 4} {incr r} {
  for {set c 0} {$c < 4} {incr c} {
    set inst [tile_instance $r $c]
    place_macro -macro_name [$inst getName] -location [tile_origin $r $c] -orientation R0
  }
}

# The channels as placed: none may pass 12 um
set placed_channels {}
for {set r 0} {$r < 4} {incr r} {
  for {set c 0} {$c < 4} {incr c} {
    set box [[tile_instance $r $c] getBBox]
    if {$c < 3} {
      lappend placed_channels [expr {double([[[tile_instance $r [expr {$c + 1}]] getBBox] xMin] - [$box xMax]) / $dbu}]
    }
    if {$r < 3} {
      lappend placed_channels [expr {double([$box yMin] - [[[tile_instance [expr {$r + 1}] $c] getBBox] yMax]) / $dbu}]
    }
  }
}
set placed_min [tcl::mathfunc::min {*}$placed_channels]
set placed_max [tcl::mathfunc::max {*}$placed_channels]
puts [format "tile channels as placed %.3f to %.3f um" $placed_min $placed_max]
if {$placed_max > 12.0 + 1e-6} {
  error [format "floorplan: a tile channel of %.3f um after place_macro, above 12 um" $placed_max]
}

# ----------------------------------------------------------------------------
# SRAM pairs
# ----------------------------------------------------------------------------

# Each pair faces its pin edges across a drain channel: the west SRAM is
# mirrored (MY) so that its pins, on the macro's left edge, look east.
# SRAMs 0 and 1 stand under tile columns 0 and 1, SRAMs 2 and 3 under 2
# and 3, which keeps the middle free for the clock trunk and requantizer.
set srams [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  $inst getName
}]]
if {[llength $srams] != 4} {
  error "expected 4 SRAMs, found [llength $srams]"
}

set drain_channel [snap_up 24.0 $site_width]
set sram_y        $core_y

foreach pair {0 1} {
  set centre  [expr {$core_x + $west_strip + (2 * $pair + 1) * $pitch_x - $channel_x / 2.0}]
  set west_x  [expr {$core_x + [snap [expr {$centre - $core_x - $drain_channel / 2.0 - $sram_width}] $site_width]}]
  set east_x  [expr {$core_x + [snap [expr {$centre - $core_x + $drain_channel / 2.0}] $site_width]}]
  place_macro -macro_name [lindex $srams [expr {2 * $pair}]] \
    -location [list $west_x $sram_y] -orientation MY
  place_macro -macro_name [lindex $srams [expr {2 * $pair + 1}]] \
    -location [list $east_x $sram_y] -orientation R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Centre of an instance pin, in um
proc iterm_centre {inst pin} {
  global dbu
  set box [[$inst findITerm $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_at {name layer x y} {
  global die_width die_height
  if {$x <= 0.0} {
    set size {0.400 0.032}
  } elseif {$x >= $die_width} {
    set size {0.400 0.032}
  } else {
    set size {0.032 0.400}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
    -force_to_die_boundary
}

# Activation blocks level with the tile pins they feed: block b is half
# b % 2 of the activation pins of tile row b / 2, so each port wire runs
# straight east on M6 across its tile row.
for {set b 0} {$b < 8} {incr b} {
  set tile_inst [tile_instance [expr {$b / 2}] 0]
  for {set i 0} {$i < 136} {incr i} {
    set bit [expr {136 * ($b % 2) + $i}]
    lassign [iterm_centre $tile_inst "act_data\[$bit\]"] x y
    pin_at "act_data\[[expr {136 * $b + $i}]\]" M6 0.0 [snap [expr {$y - 0.016}] 0.064]
  }
}

# Ports by pattern, excluding the wide data buses, in bit order
proc ports_like {pattern {exclude ""}} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![regexp $pattern $name]} continue
    if {$exclude ne "" && [regexp $exclude $name]} continue
    lappend names $name
  }
  return [lsort -dictionary $names]
}

# Activation valid and header on the west edge at the middle channel, the
# shortest reach to all sixteen tiles and to the sequencer
set y [expr {$core_y + $south_band + 2 * $pitch_y - $channel_y / 2.0 + 2.5}]
foreach name [ports_like {^act_} {^act_data}] {
  pin_at $name M6 0.0 [expr {[snap $y 0.064] + 0.016}]
  set y [expr {$y - 0.512}]
}

# Weight blocks above the tile column they feed, on M7
for {set c 0} {$c < 4} {incr c} {
  set tile_inst [tile_instance 0 $c]
  for {set i 0} {$i < 136} {incr i} {
    lassign [iterm_centre $tile_inst "wgt_data\[$i\]"] x y
    pin_at "wgt_data\[[expr {136 * $c + $i}]\]" M7 [expr {[snap [expr {$x - 0.016}] 0.064] + 0.016}] $die_height
  }
}

# Weight valid and header on the north edge at the middle channel
set x [expr {$core_x + $west_strip + 2 * $pitch_x - $channel_x / 2.0 - 2.5}]
foreach name [ports_like {^wgt_} {^wgt_data}] {
  pin_at $name M7 [expr {[snap $x 0.064] + 0.016}] $die_height
  set x [expr {$x + 0.512}]
}

# South edge: the clock at the middle, under the trunk channel; outputs
# beside it between the SRAM pairs; ring, reset and scan pins outside
set clock_x [expr {$core_x + $west_strip + 2 * $pitch_x - $channel_x / 2.0}]
set clock_x [expr {[snap [expr {$clock_x - 0.016}] 0.064] + 0.016}]
pin_at clk M7 $clock_x 0.0

set outputs [ports_like {^out_}]
set half [expr {[llength $outputs] / 2}]
set step 0.256
for {set k 0} {$k < [llength $outputs]} {incr k} {
  if {$k < $half} {
    set x [expr {$clock_x - 2.0 - ($half - $k) * $step}]
  } else {
    set x [expr {$clock_x + 2.0 + ($k - $half) * $step}]
  }
  pin_at [lindex $outputs $k] M7 [expr {[snap [expr {$x - 0.016}] 0.064] + 0.016}] 0.0
}

# Ring, reset, mode and scan pins at the two ends of the south edge: the
# compute side to the west, the ring side to the east
set others [ports_like {.} {^(act_|wgt_|out_|clk$)}]
set east_south [lsearch -all -inline -regexp $others {^ring_|^scan_(in|out)\[(1[0-9])\]$}]
set west_south [lsearch -all -inline -not -regexp $others {^ring_|^scan_(in|out)\[(1[0-9])\]$}]
set x 4.0
foreach name $west_south {
  pin_at $name M7 [expr {[snap $x 0.064] + 0.016}] 0.0
  set x [expr {$x + 0.512}]
}
set x [expr {$die_width - 4.0}]
foreach name $east_south {
  pin_at $name M7 [expr {[snap $x 0.064] + 0.016}] 0.0
  set x [expr {$x - 0.512}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows are cut 1 um around every macro, and taps stand 25 um apart, within
# the kit's 30 um.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.0

write_db $top_out/2_1_floorplan.odb

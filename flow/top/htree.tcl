# ============================================================================
# htree.tcl     Clock H-tree from the clk pin to the tiles
# ============================================================================

set htree_buffer BUFx16f_ASAP7_75t_L
set htree_leaf   BUFx10_ASAP7_75t_L

proc htree_um {value} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {round($value * $dbu)}]
}

proc htree_box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# A buffer at (x, y) in um, driven by net input, driving a new net
proc htree_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [htree_um $x] [htree_um $y]
  $inst setPlacementStatus PLACED
  return $output
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The trunk runs north from the clk pin in the middle channel to the grid
# centre, then branches west and east along the middle row channel to the
# middle of each column pair, and north and south to the row channels
# between tile rows 0 and 1 and between rows 2 and 3. Each of those four
# leaves drives one buffer under each of its four tiles' clock pins, and a
# tap buffer that feeds the top's own registers of that quadrant through
# the trees built below it. The tap adds the delay that the tile's own tree
# adds behind its clock pin.
proc htree_build {tile_at} {
  global htree_buffer htree_leaf
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm clk] getNet]

  # Channel centres from the tile boxes
  lassign [htree_box_um [[dict get $tile_at 0,1] getBBox]] - - x1_max -
  lassign [htree_box_um [[dict get $tile_at 0,2] getBBox]] x2_min - - -
  lassign [htree_box_um [[dict get $tile_at 0,0] getBBox]] - - x0_max -
  lassign [htree_box_um [[dict get $tile_at 0,1] getBBox]] x1_min - - -
  lassign [htree_box_um [[dict get $tile_at 0,2] getBBox]] - - x2_max -
  lassign [htree_box_um [[dict get $tile_at 0,3] getBBox]] x3_min - - -
  lassign [htree_box_um [[dict get $tile_at 0,0] getBBox]] - y0_min - -
  lassign [htree_box_um [[dict get $tile_at 1,0] getBBox]] - y1_min - y1_max
  lassign [htree_box_um [[dict get $tile_at 2,0] getBBox]] - y2_min - y2_max
  lassign [htree_box_um [[dict get $tile_at 3,0] getBBox]] - - - y3_max
  set x_middle [expr {($x1_max + $x2_min) / 2.0}]
  set x_west   [expr {($x0_max + $x1_min) / 2.0}]
  set x_east   [expr {($x2_max + $x3_min) / 2.0}]
  set y_middle [expr {($y1_min + $y2_max) / 2.0}]
  set y_north  [expr {($y0_min + $y1_max) / 2.0}]
  set y_south  [expr {($y2_min + $y3_max) / 2.0}]

  # Sinks of the port net, moved below later
  set sinks [lmap iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]

  # Trunk, one repeater every 70 um or so
  set net $port_net
  set y 4.0
  set stage 0
  while {$y < $y_middle - 35.0} {
    set net [htree_buffer clk_trunk_$stage $htree_buffer $net [expr {$x_middle - 0.5}] $y]
    set y [expr {$y + 70.0}]
    incr stage
  }
  set centre [htree_buffer clk_centre $htree_buffer $net [expr {$x_middle - 0.5}] $y_middle]

  # Branches and leaves
  set leaves {}
  foreach side {west east} x [list $x_west $x_east] {
    set branch [htree_buffer clk_branch_$side $htree_buffer $centre [expr {$x - 0.5}] $y_middle]
    foreach half {north south} y [list $y_north $y_south] {
      set leaf [htree_buffer clk_leaf_${half}_$side $htree_buffer $branch [expr {$x - 0.5}] $y]
      dict set leaves ${half}_$side [list $leaf $x $y]
    }
  }

  # Tile clock pins, one buffer each under the pin
  set taps {}
  dict for {quadrant leaf} $leaves {
    lassign $leaf net x y
    set rows [expr {[string match north* $quadrant] ? {0 1} : {2 3}}]
    set columns [expr {[string match *west $quadrant] ? {0 1} : {2 3}}]
    foreach r $rows {
      foreach c $columns {
        set tile [dict get $tile_at $r,$c]
        set pin [$tile findITerm clk]
        lassign [htree_box_um [$pin getBBox]] px_min - px_max -
        lassign [htree_box_um [$tile getBBox]] - ty_min - -
        set tile_net [htree_buffer clk_tile_${r}_$c $htree_leaf $net \
          [expr {($px_min + $px_max) / 2.0 - 0.5}] [expr {$ty_min - 2.0}]]
        $pin disconnect
        $pin connect $tile_net
      }
    }
    dict set taps $quadrant [list [htree_buffer clk_tap_$quadrant $htree_leaf $net [expr {$x + 1.5}] $y] $x $y]
  }

  # Every other sink joins the tap of its quadrant
  foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "mxu_tile"} continue
    lassign [$inst getLocation] ix iy
    set half [expr {$iy / double($dbu) > $y_middle ? "north" : "south"}]
    set side [expr {$ix / double($dbu) < $x_middle ? "west" : "east"}]
    $iterm disconnect
    $iterm connect [lindex [dict get $taps ${half}_$side] 0]
  }

  return [lmap {quadrant tap} $taps {lindex $tap 0}]
}

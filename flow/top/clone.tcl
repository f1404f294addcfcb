# ============================================================================
# clone.tcl     Per-tile clones of the operand input registers
# ============================================================================

# Tile pins fed by the input registers and the sequencer's control
# registers. Each tile's reset register is its own already.
set clone_tile_pins {^(act_data|act_valid|wgt_data|wgt_valid|ctl_(beat|first|last|flush|exp_a|exp_w))(\[[0-9]+\])?$}

proc clone_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc clone_is_flop {inst} {
  return [regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]
}

proc clone_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc clone_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clone_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clone_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Copy an instance with its input nets under a new name
proc clone_copy {inst name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  return $copy
}

proc clone_new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    error "net $name exists"
  }
  return [odb::dbNet_create $block $name]
}

# Remove an instance whose output no longer drives anything
proc clone_remove_if_dead {inst} {
  set out [clone_output $inst]
  set net [$out getNet]
  if {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return 0
      }
    }
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  return 1
}

# Worst setup slack through a pin, in ps
proc clone_slack {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return "-"
  }
  return [format %.1f [get_property $pin slack_max]]
}

# ----------------------------------------------------------------------------
# Find
# ----------------------------------------------------------------------------

# For every tile pin on the list, the register behind it and the
# repeaters between: {flop {repeaters} tile iterm}
proc clone_find {tiles} {
  global clone_tile_pins
  set found {}
  foreach tile $tiles {
    foreach iterm [$tile getITerms] {
      if {![regexp $clone_tile_pins [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      set repeaters {}
      while {$net ne "NULL"} {
        set driver [clone_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[clone_is_repeater $inst]} {
          set repeaters [linsert $repeaters 0 $inst]
          set net [[clone_input $inst] getNet]
          continue
        }
        if {[clone_is_flop $inst]} {
          lappend found [list $inst $repeaters $tile $iterm]
        }
        break
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Clone
# ----------------------------------------------------------------------------

# Each register, its repeaters and its clock gate are copied once for every
# tile they feed. The copies take the name of the original with the tile's
# row and column, and stand where place_clones puts them. Originals that
# feed nothing else are removed. Returns {original clone tile} for each.
proc clone_registers {tiles tile_position} {
  set found [clone_find $tiles]
  array set groups {}
  foreach item $found {
    lassign $item flop repeaters tile iterm
    lappend groups([$flop getName],[$tile getName]) $item
  }

  set clones {}
  array set gate_copies {}
  set originals {}
  foreach key [lsort [array names groups]] {
    set items $groups($key)
    lassign [lindex $items 0] flop repeaters tile
    lassign [dict get $tile_position [$tile getName]] r c
    set suffix "_tile_${r}_$c"
    set flop_name [$flop getName]

    set copy [clone_copy $flop $flop_name$suffix]

    # Clock gate, one copy for each tile
    set clock_driver [clone_driver [[$flop findITerm CLK] getNet]]
    if {$clock_driver ne "NULL" && [clone_is_gate [set gate [$clock_driver getInst]]]} {
      set gate_key [$gate getName],[$tile getName]
      if {![info exists gate_copies($gate_key)]} {
        set gate_copy [clone_copy $gate [$gate getName]$suffix]
        set gate_net [clone_new_net [$gate getName]${suffix}_clk]
        [clone_output $gate_copy] connect $gate_net
        set gate_copies($gate_key) $gate_net
        lappend originals $gate
      }
      [$copy findITerm CLK] disconnect
      [$copy findITerm CLK] connect $gate_copies($gate_key)
    }

    set net [clone_new_net $flop_name${suffix}_q]
    [$copy findITerm QN] connect $net
    set stage 0
    foreach repeater [lindex [lindex $items 0] 1] {
      set repeater_copy [clone_copy $repeater $flop_name${suffix}_repeater_$stage]
      [clone_input $repeater_copy] disconnect
      [clone_input $repeater_copy] connect $net
      set net [clone_new_net $flop_name${suffix}_out_$stage]
      [clone_output $repeater_copy] connect $net
      incr stage
    }

    foreach item $items {
      set iterm [lindex $item 3]
      $iterm disconnect
      $iterm connect $net
    }
    lappend clones [list $flop_name [$copy getName] $r $c]
    lappend originals {*}[lreverse [lindex [lindex $items 0] 1]] $flop
  }

  # Originals, repeaters first, then registers, then clock gates
  set removed 0
  foreach name [lsort -unique [lmap inst $originals {$inst getName}]] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [clone_is_repeater $inst]} {
      incr removed [clone_remove_if_dead $inst]
    }
  }
  foreach name [lsort -unique [lmap inst $originals {$inst getName}]] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [clone_is_flop $inst]} {
      incr removed [clone_remove_if_dead $inst]
    }
  }
  foreach name [lsort -unique [lmap inst $originals {$inst getName}]] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [clone_is_gate $inst]} {
      incr removed [clone_remove_if_dead $inst]
    }
  }
  puts "clones: [llength $clones] registers, [array size gate_copies] clock gates, $removed originals removed"
  return $clones
}

# ----------------------------------------------------------------------------
# Place
# ----------------------------------------------------------------------------

# Activation clones go in the channel west of their tile, level with the
# pin; weight clones in the channel north of it, above the pin. Clock gate
# copies stand at the middle of their registers. Detailed placement then
# legalizes them.
proc clone_place {clones offset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set offset [expr {round($offset * $dbu)}]
  array set gate_points {}
  foreach clone $clones {
    set copy [$block findInst [lindex $clone 1]]
    set net [[$copy findITerm QN] getNet]
    # Follow the repeaters to the tile pins
    while {1} {
      set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }]
      set first [lindex $loads 0]
      if {[clone_is_repeater [$first getInst]]} {
        set net [[clone_output [$first getInst]] getNet]
        continue
      }
      break
    }
    set box [$first getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set tile_box [[$first getInst] getBBox]
    if {[string match act_* [[$first getMTerm] getName]]} {
      set x [expr {[$tile_box xMin] - $offset}]
    } else {
      set y [expr {[$tile_box yMax] + $offset}]
    }
    $copy setLocation $x $y
    foreach repeater_index {0 1 2 3} {
      set repeater [$block findInst [lindex $clone 0]_tile_[lindex $clone 2]_[lindex $clone 3]_repeater_$repeater_index]
      if {$repeater eq "NULL"} break
      $repeater setLocation $x $y
    }
    set clock_driver [clone_driver [[$copy findITerm CLK] getNet]]
    if {$clock_driver ne "NULL" && [clone_is_gate [set gate [$clock_driver getInst]]]} {
      lappend gate_points([$gate getName]) [list $x $y]
    }
  }
  foreach name [array names gate_points] {
    set points $gate_points($name)
    set sum_x 0
    set sum_y 0
    foreach point $points {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    [$block findInst $name] setLocation [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
  }
}

# ----------------------------------------------------------------------------
# Fan-out clones
# ----------------------------------------------------------------------------

# Loads of a register's output: every cell input and output port reached
# through repeaters, each with its polarity (1 behind an odd number of
# inverters). The repeaters passed are appended to the named list.
proc fanout_sinks {net parity repeaters_var {depth 0}} {
  upvar 1 $repeaters_var repeaters
  set sinks {}
  if {$net eq "NULL" || $depth > 32} {
    return $sinks
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks [list bterm $bterm $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[clone_is_repeater $inst]} {
      lappend repeaters $inst
      set next [expr {[string match INV* [[$inst getMaster] getName]] ? 1 - $parity : $parity}]
      lappend sinks {*}[fanout_sinks [[clone_output $inst] getNet] $next repeaters [expr {$depth + 1}]]
    } else {
      lappend sinks [list iterm $iterm $parity]
    }
  }
  return $sinks
}

proc fanout_point {sink} {
  lassign $sink kind object
  if {$kind eq "bterm"} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [$object getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split the loads in two along their wider spread, with each side a whole
# number of groups, until no group exceeds the limit
proc fanout_split {sinks limit} {
  set count [llength $sinks]
  if {$count <= $limit} {
    return [list $sinks]
  }
  set points [lmap sink $sinks {concat [fanout_point $sink] [list $sink]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set groups [expr {($count + $limit - 1) / $limit}]
  set first [expr {($count * ($groups / 2) + $groups / 2) / $groups}]
  set sorted [lmap point $points {lindex $point 2}]
  return [concat [fanout_split [lrange $sorted 0 [expr {$first - 1}]] $limit] \
                 [fanout_split [lrange $sorted $first end] $limit]]
}

# A group's register stands at the cell load nearest the group's centre,
# or at the nearest pin when it feeds only macros and ports
proc fanout_location {group} {
  set sum_x 0
  set sum_y 0
  foreach sink $group {
    lassign [fanout_point $sink] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $group]}]
  set centre_y [expr {$sum_y / [llength $group]}]
  set best ""
  set best_cell ""
  foreach sink $group {
    lassign [fanout_point $sink] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    set is_cell [expr {[lindex $sink 0] eq "iterm" && ![[[[lindex $sink 1] getInst] getMaster] isBlock]}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
    if {$is_cell && ($best_cell eq "" || $distance < [lindex $best_cell 0])} {
      set best_cell [list $distance $x $y]
    }
  }
  if {$best_cell ne ""} {
    return [lrange $best_cell 1 2]
  }
  return [lrange $best 1 2]
}

proc fanout_connect {sink net} {
  lassign $sink kind object
  $object disconnect
  $object connect $net
}

# Every register above the limit is split into copies, one for each group
# of nearby loads, the original keeping the first group. The repeaters
# between are removed, and a load behind an odd number of inverters gets
# one new inverter for its group. Returns {register loads copies} for each.
# A copy adds a load to the register that drives its input, so the search
# is repeated until no register is above the limit.
proc clone_fanout {limit} {
  set split {}
  for {set pass 0} {$pass < 4} {incr pass} {
    set found [clone_fanout_pass $limit]
    if {![llength $found]} break
    lappend split {*}$found
  }
  puts "fan-out clones: [llength $split] registers above $limit loads split"
  return $split
}

proc clone_fanout_pass {limit} {
  set block [ord::get_db_block]
  set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
  set split {}
  set flops [lmap inst [$block getInsts] {
    if {![clone_is_flop $inst]} continue
    set inst
  }]
  foreach flop $flops {
    set output [clone_output $flop]
    set repeaters {}
    set sinks [fanout_sinks [$output getNet] 0 repeaters]
    if {[llength $sinks] <= $limit} continue

    foreach sink $sinks {
      [lindex $sink 1] disconnect
    }
    foreach repeater [lreverse $repeaters] {
      clone_remove_if_dead $repeater
    }

    set name [$flop getName]
    set groups [fanout_split $sinks $limit]
    set index 0
    foreach group $groups {
      if {$index == 0} {
        set register $flop
      } else {
        set register [clone_copy $flop ${name}_fanout_$index]
      }
      lassign [fanout_location $group] x y
      $register setLocation $x $y
      $register setPlacementStatus PLACED

      set net [[clone_output $register] getNet]
      if {$net eq "NULL"} {
        set net [clone_new_net ${name}_fanout_${index}_q]
        [clone_output $register] connect $net
      }
      set inverted_net ""
      foreach sink $group {
        if {[lindex $sink 2] == 0} {
          fanout_connect $sink $net
          continue
        }
        if {$inverted_net eq ""} {
          set inverter_inst [odb::dbInst_create $block $inverter ${name}_fanout_${index}_inverter]
          $inverter_inst setLocation $x $y
          $inverter_inst setPlacementStatus PLACED
          [$inverter_inst findITerm A] connect $net
          set inverted_net [clone_new_net ${name}_fanout_${index}_inverted]
          [$inverter_inst findITerm Y] connect $inverted_net
        }
        fanout_connect $sink $inverted_net
      }
      incr index
    }
    lappend split [list $name [llength $sinks] [llength $groups]]
  }
  return $split
}

# ============================================================================
# chains.tcl     serow_mxu scan chains by domain and location
# ============================================================================

# The clock port behind a clock pin, through clock gates and repeaters
proc chains_clock_root {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[[lindex [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }] 0]] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Tile chains
# ----------------------------------------------------------------------------

# Chain 2c + k enters tile (0, c) at its scan_in[k], runs down the column
# through scan_out[k] to scan_in[k] of the tile below, and leaves tile
# (3, c) at scan_out[2c + k].
proc chains_link_tiles {tile_at} {
  set block [ord::get_db_block]
  for {set c 0} {$c < 4} {incr c} {
    foreach k {0 1} {
      set chain [expr {2 * $c + $k}]
      set previous [scan_port_net $block "scan_in\[$chain\]"]
      for {set r 0} {$r < 4} {incr r} {
        set tile [dict get $tile_at $r,$c]
        set input [$tile findITerm "scan_in\[$k\]"]
        if {[$input getNet] ne $previous} {
          set old [$input getNet]
          $input disconnect
          $input connect $previous
          if {$old ne "NULL"} {
            scan_remove_dead $old
          }
        }
        set output [$tile findITerm "scan_out\[$k\]"]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_tile_${r}_${c}_$k"]
          $output connect $previous
        }
      }
      scan_drive_output $block "scan_out\[$chain\]" $previous
    }
  }
}

# ----------------------------------------------------------------------------
# Top chains
# ----------------------------------------------------------------------------

# Scan flops of one clock domain in a serpentine order: bands of the given
# height from north to south, alternately east and west along each band
proc chains_order {domain band} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($band * $dbu)}]
  set top [[$block getDieArea] yMax]
  set keyed {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[chains_clock_root [[$inst findITerm CLK] getNet]] ne $domain} continue
    lassign [$inst getLocation] x y
    set row [expr {($top - $y) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

# A chain must not end on a synchronizer's first stage, whose output may
# be metastable: such a last flop trades places with the one before it.
proc chains_guard_end {flops} {
  set last [lindex $flops end]
  if {[llength $flops] > 1 && [string match *_sync*stage_first* [$last getName]]} {
    set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
  }
  return $flops
}

proc chains_stitch {flops first_port count} {
  set block [ord::get_db_block]
  set total [llength $flops]
  set lengths {}
  for {set k 0} {$k < $count} {incr k} {
    set start [expr {$k * $total / $count}]
    set end   [expr {($k + 1) * $total / $count - 1}]
    set members [chains_guard_end [lrange $flops $start $end]]
    set port [expr {$first_port + $k}]
    set previous [scan_port_net $block "scan_in\[$port\]"]
    foreach inst $members {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }
    scan_drive_output $block "scan_out\[$port\]" $previous
    lappend lengths [llength $members]
  }
  return $lengths
}

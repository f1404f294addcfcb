# ============================================================================
# scan.tcl     Scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Each DFFHQNx<n> becomes SDFHx<n> of the same Vt, with SE on scan_en. Both
# flavours give QN the stored value inverted, so D and QN keep their nets.
proc scan_swap {} {
  set db     [ord::get_db]
  set block  [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set count  0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
      continue
    }
    set name   [$inst getName]
    set nets   {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr count
  }
  return $count
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Two chains, one for each half of the tile by x, so that both run from the
# scan inputs on the north edge to the scan outputs on the south edge. Each
# walks its half in bands from north to south, turning at the end of every
# band. Chain lengths differ by at most one flop.
proc scan_stitch {band} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set band  [expr {round($band * $dbu)}]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set half  [expr {([llength $flops] + 1) / 2}]
  set halves [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]

  set top [[$block getCoreArea] yMax]
  set lengths {}
  foreach chain {0 1} members $halves {
    set keyed {}
    foreach flop $members {
      lassign $flop x y inst
      set row [expr {($top - $y) / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    set order {}
    foreach item [lsort -integer -index 1 $keyed] {
      lappend order $item
    }
    set order [lsort -integer -index 0 $order]

    set previous [scan_port_net $block scan_in\[$chain\]]
    foreach item $order {
      set inst [lindex $item 2]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    scan_drive_output $block scan_out\[$chain\] $previous
    lappend lengths [llength $order]
  }
  return $lengths
}

# Scan ports get a buffer each, so that no port meets a flop directly
proc scan_port_buffer {block bterm input output} {
  set name "[string map {\\ {} [ _ ] {}} [$bterm getName]]_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}

# The net that a chain's first flop reads, behind the port's buffer
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set buffered [odb::dbNet_create $block "${name}_buffered"]
  scan_port_buffer $block $bterm $net $buffered
  return $buffered
}

# The output port leaves its tie cell and is driven from the last flop's QN
# net through a buffer
proc scan_drive_output {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    scan_remove_dead $old
  }
  set port_net [$block findNet $name]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $name]
  }
  $bterm connect $port_net
  scan_port_buffer $block $bterm $net $port_net
}

# Remove a net that nothing reads, with the cells that only drive it
proc scan_remove_dead {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      scan_remove_dead $input
    }
  }
  odb::dbNet_destroy $net
}

# ============================================================================
# clone.tcl     Register cloning by load count
# ============================================================================

# Cell inputs that a net reaches through buffers and inverters, each with its
# polarity, and the buffers and inverters on the way
proc clone_fanout {net {inverted 0}} {
  set leaves {}
  set repeaters {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] -> kind]} {
      lappend repeaters $inst
      set flip [expr {$kind eq "INV" ? !$inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [clone_fanout [$output getNet] $flip] more_leaves more_repeaters
          lappend leaves {*}$more_leaves
          lappend repeaters {*}$more_repeaters
        }
      }
    } else {
      lappend leaves [list $iterm $inverted]
    }
  }
  return [list $leaves $repeaters]
}

proc clone_location {iterm} {
  return [[$iterm getInst] getLocation]
}

# Split leaves into groups by recursive bisection across their wider spread
proc clone_split {leaves groups} {
  if {$groups <= 1} {
    return [list $leaves]
  }
  set xs {}
  set ys {}
  foreach leaf $leaves {
    lassign [clone_location [lindex $leaf 0]] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 0 : 1}]

  set keyed {}
  foreach leaf $leaves {
    lappend keyed [list [lindex [clone_location [lindex $leaf 0]] $axis] $leaf]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set first  [expr {$groups / 2}]
  set cut    [expr {round(double([llength $sorted]) * $first / $groups)}]
  return [concat [clone_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [clone_split [lrange $sorted $cut end] [expr {$groups - $first}]]]
}

proc clone_centroid {leaves} {
  set x 0
  set y 0
  foreach leaf $leaves {
    lassign [clone_location [lindex $leaf 0]] lx ly
    incr x $lx
    incr y $ly
  }
  set count [llength $leaves]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc clone_place {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# Scan flops whose output reaches more than limit cell inputs, with the count
proc clone_candidates {limit} {
  set found {}
  foreach flop [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]]} {
      continue
    }
    set output [[$flop findITerm QN] getNet]
    if {[llength [$output getBTerms]]} {
      continue
    }
    set count [llength [lindex [clone_fanout $output] 0]]
    if {$count > $limit} {
      lappend found [list $flop $count]
    }
  }
  return $found
}

# Worst setup slack of the paths that start at a register, in ps
proc clone_slack {name} {
  set paths [find_timing_paths -from [get_pins $name/CLK] -path_delay max -corner ss]
  return [get_property [lindex $paths 0] slack]
}

# The flop is copied until each copy serves at most target loads, each copy
# taking the loads nearest to it. The buffer tree behind the flop is rebuilt
# with one inverter per copy where loads need the inverted value. Returns the
# names of the flop and its copies.
proc clone_register {flop target} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set master [$flop getMaster]
  set output [[$flop findITerm QN] getNet]
  lassign [clone_fanout $output] leaves repeaters

  foreach repeater [lsort -unique $repeaters] {
    odb::dbInst_destroy $repeater
  }
  foreach leaf $leaves {
    set old [[lindex $leaf 0] getNet]
    [lindex $leaf 0] disconnect
    if {$old ne "NULL" && $old ne $output && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }

  set inverter [$db findMaster INVx2_ASAP7_75t_L]
  set groups [expr {int(ceil(double([llength $leaves]) / $target))}]
  set index 0
  set copies {}
  foreach group [clone_split $leaves $groups] {
    if {$index == 0} {
      set copy $flop
      set net  $output
    } else {
      set copy [odb::dbInst_create $block $master "[$flop getName]_clone$index"]
      foreach pin {D CLK SE} {
        [$copy findITerm $pin] connect [[$flop findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_clone$index"]
      [$copy findITerm QN] connect $net
      clone_place $copy [clone_centroid $group]
    }
    lappend copies [$copy getName]

    set inverted {}
    foreach leaf $group {
      lassign $leaf iterm flip
      if {$flip} {
        lappend inverted $leaf
      } else {
        $iterm connect $net
      }
    }
    if {[llength $inverted]} {
      set name "[$copy getName]_inverter"
      set invert [odb::dbInst_create $block $inverter $name]
      set inverted_net [odb::dbNet_create $block "${name}_net"]
      [$invert findITerm A] connect $net
      [$invert findITerm Y] connect $inverted_net
      foreach leaf $inverted {
        [lindex $leaf 0] connect $inverted_net
      }
      clone_place $invert [clone_centroid $inverted]
    }
    incr index
  }
  return $copies
}

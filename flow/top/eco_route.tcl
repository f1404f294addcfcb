# ============================================================================
# eco_route.tcl     Legalization and incremental route of an ECO stage
# ============================================================================
#
# Shared by the ECO, fix, hold and trim stages, which each edit a routed
# database after `global_route -start_incremental` and then route only
# what their edits changed.

# New cells, cells resized to another footprint and the cells in moved
# are legalized and their signal nets routed again. Every other cell is
# locked while the placer legalizes, and keeps its wires: cells whose Vt
# alone changed (the same footprint and pins) and the cells in kept, a
# dict of name -> master for cells resized in place whose wires still land
# on their pins (the fix stage's inverters). Returns a dict of counts:
# added, resized, swapped (Vt only), moved.
proc eco_route_legalize {before {kept {}} {moved {}}} {
  set block [ord::get_db_block]
  set changed {}
  set added 0
  set resized 0
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      incr added
      continue
    }
    if {[lsearch -exact $moved $inst] >= 0} {
      lappend changed $inst
      continue
    }
    set old [dict get $before $name]
    if {$old ne $master && !([dict exists $kept $name] && [dict get $kept $name] eq $master)} {
      if {[regsub {_(R|L|SL)$} $old {}] eq [regsub {_(R|L|SL)$} $master {}]} {
        incr swapped
      } else {
        lappend changed $inst
        incr resized
        continue
      }
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -allow_congestion
  return [dict create added $added resized $resized swapped $swapped moved [llength $moved]]
}

# Pins that the detailed router named in DRT-1231 (no access point), read
# back from the stage's log
proc eco_route_unreachable_pins {log} {
  set pins {}
  if {![file readable $log]} {
    return $pins
  }
  set stream [open $log r]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  return [lsort -unique $pins]
}

# Detailed route of stage STAGE (log logs/STAGE.log, markers in
# reports/STAGE_drc.rpt), then fill. The router can stop on a pin without
# an access point (DRT-1231) on a net that the edits did not touch: the
# signal nets of that pin's cell lose their wires and the route runs
# again, up to four attempts. Only that cell's nets are cleared. Clearing
# every net of every cell on the pin's net, as the ECO stage did until run
# e18, took a scan-enable tree net and its flops' nets (e9: a second
# route from 23,109 violations, 103 minutes; e18: from 17,625 violations,
# ending at 497 in the south band).
proc eco_route_detailed {stage} {
  global top_out
  set log $top_out/logs/$stage.log
  set cleared {}
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $top_out/reports/${stage}_drc.rpt -verbose 1 -droute_end_iter 20} message]} {
      break
    }
    set pins [lmap pin [eco_route_unreachable_pins $log] {
      if {[lsearch -exact $cleared $pin] >= 0} continue
      set pin
    }]
    if {$attempt >= 4 || ![string match "*DRT-1231*" $message] || ![llength $pins]} {
      error "$stage: detailed route failed on attempt $attempt: $message"
    }
    foreach pin $pins {
      lappend cleared $pin
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      foreach other [[$iterm getInst] getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL" && [$other_net getWire] ne "NULL"} {
          puts "$stage: attempt $attempt, pin $pin without access, wires of [$other_net getName] removed"
          odb::dbWire_destroy [$other_net getWire]
        }
      }
    }
    global_route -start_incremental
    global_route -end_incremental -allow_congestion
  }

  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R
    FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement
}

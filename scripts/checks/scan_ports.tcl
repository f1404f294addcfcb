# ============================================================================
# scan_ports.tcl    Scan inputs reach scan data pins only
# ============================================================================

source [file dirname [info script]]/common.tcl

check_run {

set tile_db [check_env CHECK_TILE_DB]
set top_db  [check_env CHECK_TOP_DB]

# Every cell input that a net reaches through repeaters, as INSTANCE/PIN
# with its master, and the output ports it reaches
proc scan_sinks {net {depth 0}} {
  set sinks {}
  if {$net eq "NULL" || $depth > 64} {
    return $sinks
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks [list port [$bterm getName] ""]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[cell_is_repeater $master]} {
      lappend sinks {*}[scan_sinks [repeater_output_net $inst] [expr {$depth + 1}]]
    } else {
      lappend sinks [list [$inst getName] [[$iterm getMTerm] getName] $master]
    }
  }
  return $sinks
}

# A scan input may reach a scan flop's SI, a tile's scan_in or a scan
# output port (an empty chain); anything else can capture it with the
# scan enable low
proc scan_judge {level block allowed} {
  set ports 0
  set sinks 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    if {$level eq "top" && $chain == 19} continue
    incr ports
    foreach sink [scan_sinks [$bterm getNet]] {
      lassign $sink inst pin master
      incr sinks
      set ok 0
      foreach {master_pattern pin_pattern} $allowed {
        if {[regexp $master_pattern $master] && [regexp $pin_pattern $pin]} {
          set ok 1
        }
      }
      if {!$ok} {
        check_fail "$level [$bterm getName] reaches $inst/$pin ($master)"
      }
    }
  }
  check_line "$level scan inputs" $ports
  check_line "$level loads reached" $sinks
  if {$ports == 0} {
    check_fail "$level has no scan input"
  }
}

puts "Scan inputs of the compute chains and the pins they reach"
check_read_db $tile_db
scan_judge tile [ord::get_db_block] {^SDF SI ^$ scan_out}

set top [odb::dbDatabase_create]
if {![file exists $top_db]} {
  error "database $top_db is missing"
}
odb::read_db $top $top_db
scan_judge top [[$top getChip] getBlock] {^SDF SI ^mxu_tile$ {^scan_in\[\d+\]$} ^$ scan_out}

}

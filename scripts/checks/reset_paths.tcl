# ============================================================================
# reset_paths.tcl    Asynchronously cleared flops feed reset registers only
# ============================================================================
# Read in the functional mode: case analysis holds test_mode and scan_en at 0.

# Run in sta: common.tcl sets openroad's thread count, which sta lacks
source flow/common/kit.tcl

set failures 0

proc reset_fail {message} {
  global failures
  incr failures
  puts "FAIL  reset_paths: $message"
}

proc reset_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc reset_line {label value {remark ""}} {
  puts [format "  %-36s %16s   %s" $label $value $remark]
}

# ----------------------------------------------------------------------------
# Pins and edges
# ----------------------------------------------------------------------------

proc pin_edges {pin direction} {
  set edges {}
  foreach vertex [sta::Pin_vertices $pin] {
    if {$vertex eq "NULL"} continue
    set iterator [sta::Vertex_${direction}_edge_iterator $vertex]
    while {[$iterator has_next]} {
      lappend edges [$iterator next]
    }
    $iterator finish
  }
  return $edges
}

proc pin_constant {pin} {
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

proc pin_port_name {pin} {
  set port [sta::Pin_liberty_port $pin]
  if {$port eq "NULL"} {
    return ""
  }
  return [sta::LibertyPort_name $port]
}

proc instance_pin {instance port_name} {
  set iterator [sta::Instance_pin_iterator $instance]
  set found ""
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[pin_port_name $pin] eq $port_name} {
      set found $pin
    }
  }
  $iterator finish
  return $found
}

proc pin_driver {pin} {
  foreach edge [pin_edges $pin in] {
    if {[sta::Edge_role $edge] eq "wire"} {
      return [sta::Edge_from_pin $edge]
    }
  }
  return ""
}

# What a load pin does with the value it receives. ASAP7's scan flops carry
# no test_cell, so their scan input and enable are known by name only.
proc load_kind {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return port
  }
  set instance [sta::Pin_instance $pin]
  if {[sta::Instance_liberty_cell $instance] eq "NULL"} {
    return unknown
  }
  set roles {}
  foreach edge [pin_edges $pin in] {
    lappend roles [sta::Edge_role $edge]
  }
  if {"recovery" in $roles || "removal" in $roles} {
    return async
  }
  if {"setup" in $roles || "hold" in $roles} {
    if {[pin_port_name $pin] eq "SI"} {
      set enable [instance_pin $instance SE]
      if {$enable ne "" && [sta::pin_sim_logic_value $enable] eq "0"} {
        return scan
      }
    }
    return data
  }
  foreach edge [pin_edges $pin out] {
    if {[sta::Edge_role $edge] in {setup hold recovery removal "Reg Clk to Q" "Latch En to Q"}} {
      return clock
    }
  }
  return logic
}

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

# Endpoints reached from a pin through wires and combinational arcs. Arcs
# that the functional mode disables, and outputs that it holds constant, end
# a path. Each endpoint comes with the drivers along its path.
proc reach {start} {
  set stack [list $start]
  set parent [dict create $start ""]
  set ends {}
  while {[llength $stack]} {
    set pin [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach edge [pin_edges $pin out] {
      set role [sta::Edge_role $edge]
      set to   [sta::Edge_to_pin $edge]
      if {[dict exists $parent $to]} continue
      if {$role eq "wire"} {
        dict set parent $to $pin
        set kind [load_kind $to]
        if {$kind eq "logic"} {
          lappend stack $to
        } else {
          lappend ends [list $to $kind]
        }
      } elseif {$role in {combinational "tristate enable" "tristate disable"}} {
        if {[sta::Edge_is_disabled_constant $edge] || [pin_constant $to]} continue
        dict set parent $to $pin
        lappend stack $to
      }
    }
  }
  set result {}
  foreach end $ends {
    lassign $end pin kind
    set path {}
    for {set step [dict get $parent $pin]} {$step ne ""} {set step [dict get $parent $step]} {
      if {[sta::Pin_is_driver $step]} {
        set path [linsert $path 0 [get_full_name $step]]
      }
    }
    lappend result [list $pin $kind $path]
  }
  return $result
}

# Sources of a pin's value through wires and live combinational arcs,
# returned as the first driver outside the allowed set, or "" when every
# source is allowed
proc foreign_source {start allowed} {
  set stack [list $start]
  set seen [dict create $start 1]
  while {[llength $stack]} {
    set pin [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set driver [pin_driver $pin]
    if {$driver eq "" || [dict exists $seen $driver]} continue
    dict set seen $driver 1
    if {[pin_constant $driver] || [get_full_name $driver] in $allowed} continue
    set inputs {}
    foreach edge [pin_edges $driver in] {
      if {[sta::Edge_role $edge] ni {combinational "tristate enable" "tristate disable"}} continue
      if {[sta::Edge_is_disabled_constant $edge]} continue
      lappend inputs [sta::Edge_from_pin $edge]
    }
    if {![llength $inputs]} {
      return [get_full_name $driver]
    }
    foreach input $inputs {
      if {![dict exists $seen $input]} {
        dict set seen $input 1
        lappend stack $input
      }
    }
  }
  return ""
}

# Driver of an asynchronous pin through buffers and inverters, the name
# that groups the flops of one reset
proc reset_source {pin} {
  for {set depth 0} {$depth < 4096} {incr depth} {
    set driver [pin_driver $pin]
    if {$driver eq ""} {
      return "undriven [get_full_name $pin]"
    }
    if {[sta::Pin_is_top_level_port $driver]} {
      return [get_full_name $driver]
    }
    set cell [sta::Instance_liberty_cell [sta::Pin_instance $driver]]
    if {![sta::LibertyCell_is_buffer $cell] && ![sta::LibertyCell_is_inverter $cell]} {
      return [get_full_name $driver]
    }
    set input ""
    foreach edge [pin_edges $driver in] {
      if {[sta::Edge_role $edge] eq "combinational"} {
        set input [sta::Edge_from_pin $edge]
      }
    }
    if {$input eq ""} {
      return [get_full_name $driver]
    }
    set pin $input
  }
  error "reset source of [get_full_name $pin] deeper than 4096 repeaters"
}

# ----------------------------------------------------------------------------
# Reset tree registers
# ----------------------------------------------------------------------------

# A register whose D reads only the reset's own flops, test_mode and the
# reset port, and whose output has one value that holds every capturing pin
# it reaches constant. Returns that value and the pins held, or the reason
# the register is none.
proc reset_register {instance pin allowed} {
  set cell [sta::Instance_liberty_cell $instance]
  set outputs {}
  set clocked 0
  foreach arc_set [sta::LibertyCell_timing_arc_sets $cell] {
    if {[sta::TimingArcSet_role $arc_set] eq "Reg Clk to Q"} {
      set clocked 1
      lappend outputs [sta::LibertyPort_name [sta::TimingArcSet_to $arc_set]]
    }
  }
  set outputs [lsort -unique $outputs]
  if {!$clocked} {
    return [list no "a clock gate, latch or macro input, not a flop"]
  }
  if {[llength $outputs] != 1 || [pin_port_name $pin] ne "D"} {
    return [list no "not the D pin of a flop with one output"]
  }

  set foreign [foreign_source $pin $allowed]
  if {$foreign ne ""} {
    return [list no "D also reads $foreign"]
  }

  set output [instance_pin $instance [lindex $outputs 0]]
  set held {}
  foreach end [reach $output] {
    lassign $end load kind
    switch $kind {
      data    { lappend held $load }
      async   -
      scan    {}
      default { return [list no "its output reaches $kind [get_full_name $load]"] }
    }
  }
  if {![llength $held]} {
    return [list no "its output reaches no register"]
  }
  foreach value {0 1} {
    set_case_analysis $value $output
    set loose ""
    foreach load $held {
      if {![pin_constant $load]} {
        set loose [get_full_name $load]
        break
      }
    }
    unset_case_analysis $output
    if {$loose eq ""} {
      return [list yes "[lindex $outputs 0] at $value" [llength $held]]
    }
  }
  return [list no "its output leaves $loose free at either value"]
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

if {[catch {

set netlist      [reset_env CHECK_NETLIST build/serow_mxu/synth.v]
set tile_netlist [reset_env CHECK_TILE_NETLIST build/mxu_tile/final.v]
foreach file [list $netlist $tile_netlist] {
  if {![file exists $file]} {
    error "netlist $file is missing"
  }
}

foreach lib [kit_liberty SS {L R SL}] {
  read_liberty $lib
}
read_liberty $kit_dir/lib/NLDM/fakeram_256x64.lib
read_verilog $tile_netlist
read_verilog $netlist
link_design serow_mxu

foreach name {test_mode scan_en} {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    error "port $name is missing"
  }
  set_case_analysis 0 $port
}

# Cells and asynchronous flops
# The reader makes a black box of any cell it does not know, which carries
# no arc, so a black box with pins fails. Fill and tap cells have none.
set instances 0
set missing   [dict create]
set cell_pins [dict create]
set async     {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  incr instances
  set cell [sta::Instance_liberty_cell $instance]
  if {$cell eq "NULL"} {
    set pins [sta::Instance_pin_iterator $instance]
    if {[$pins has_next]} {
      dict lappend missing [get_property $instance ref_name] [get_full_name $instance]
    }
    $pins finish
    continue
  }
  if {![dict exists $cell_pins $cell]} {
    set names {}
    foreach arc_set [sta::LibertyCell_timing_arc_sets $cell] {
      if {[sta::TimingArcSet_role $arc_set] in {recovery removal}} {
        lappend names [sta::LibertyPort_name [sta::TimingArcSet_to $arc_set]]
      }
    }
    dict set cell_pins $cell [lsort -unique $names]
  }
  foreach name [dict get $cell_pins $cell] {
    set pin [instance_pin $instance $name]
    if {$pin ne "" && ![pin_constant $pin]} {
      lappend async [list $instance $pin]
    }
  }
}
$iterator finish

dict for {cell names} $missing {
  reset_fail "cell $cell of [llength $names] instance(s) is missing ([lindex $names 0])"
}

puts "Asynchronous reset paths of $netlist"
puts "with $tile_netlist, functional mode (test_mode 0, scan_en 0)"
puts ""
reset_line "leaf instances" $instances
reset_line "flops cleared or set asynchronously" [llength [lsort -unique [lmap entry $async {lindex $entry 0}]]]
if {![llength $async]} {
  error "no flop with an asynchronous clear or set"
}

# Flops grouped by reset
set resets [dict create]
foreach entry $async {
  lassign $entry instance pin
  dict lappend resets [reset_source $pin] $instance
}

dict for {source flops} $resets {
  set flops [lsort -unique $flops]
  set names [lmap flop $flops {get_full_name $flop}]
  puts ""
  puts "---- reset $source"
  reset_line "flops cleared by it" [llength $flops] [join $names " "]

  # Outputs of the reset's own flops, test_mode and the reset port are the
  # only sources a reset tree register may read
  set starts {}
  foreach flop $flops {
    set cell [sta::Instance_liberty_cell $flop]
    foreach arc_set [sta::LibertyCell_timing_arc_sets $cell] {
      if {[sta::TimingArcSet_role $arc_set] eq "Reg Set/Clr"} {
        lappend starts [instance_pin $flop [sta::LibertyPort_name [sta::TimingArcSet_to $arc_set]]]
      }
    }
  }
  set starts [lsort -unique $starts]
  set allowed [concat [lmap start $starts {get_full_name $start}] test_mode $source]

  set counts [dict create stage 0 async 0 scan 0]
  set tree   {}
  set misses 0
  foreach start $starts {
    foreach end [reach $start] {
      lassign $end load kind path
      set instance [sta::Pin_instance $load]
      set target [get_full_name $load]
      if {$kind eq "data" && $instance in $flops} {
        dict incr counts stage
        continue
      }
      switch $kind {
        async -
        scan {
          dict incr counts $kind
          continue
        }
        data {
          set verdict [reset_register $instance $load $allowed]
          if {[lindex $verdict 0] eq "yes"} {
            lappend tree [list [get_full_name $instance] [lindex $verdict 1] [lindex $verdict 2]]
            continue
          }
          set reason [lindex $verdict 1]
          set target "$target ([get_property $instance ref_name]), $reason"
        }
        default {
          set target "$kind $target"
        }
      }
      incr misses
      reset_fail "$source: [join [concat $path [list $target]] { -> }]"
    }
  }

  reset_line "synchronizer stages reached" [dict get $counts stage]
  reset_line "asynchronous pins reached" [dict get $counts async]
  reset_line "scan inputs reached, not captured" [dict get $counts scan]
  reset_line "reset tree registers" [llength $tree]
  foreach entry [lsort -index 0 -dictionary $tree] {
    lassign $entry name value held
    puts [format "    %-52s %s holds %d pins" $name $value $held]
  }
  reset_line "paths outside the reset" $misses
}

} message]} {
  reset_fail "cannot run: $message"
}

puts ""
if {$failures} {
  puts "FAIL  reset_paths: $failures failure(s)"
  exit 1
}
puts "PASS  reset_paths"
exit 0

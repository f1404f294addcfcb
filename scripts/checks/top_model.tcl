# ============================================================================
# top_model.tcl    Engine Liberty view against flat timing
# ============================================================================
# TOP_MODEL_CORNER=ss|ff sta -no_init -exit scripts/checks/top_model.tcl
# TOP_MODEL_VIEW, TOP_MODEL_NETLIST, TOP_MODEL_SPEF, TOP_MODEL_TILE_NETLIST
# and TOP_MODEL_TILE_SPEF replace the inputs.

source flow/common/kit.tcl
sta::set_thread_count 2

proc model_fail {message} {
  puts "FAIL  top_model: $message"
  exit 1
}

proc model_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner       [model_env TOP_MODEL_CORNER ss]
set view         [model_env TOP_MODEL_VIEW build/serow_mxu/views/serow_mxu_$corner.lib]
set netlist      [model_env TOP_MODEL_NETLIST build/serow_mxu/views/serow_mxu.v]
set spef         [model_env TOP_MODEL_SPEF build/serow_mxu/6_final.spef]
set tile_netlist [model_env TOP_MODEL_TILE_NETLIST build/mxu_tile/final.v]
set tile_spef    [model_env TOP_MODEL_TILE_SPEF build/mxu_tile/final.spef]
set sdc          constraints/serow_mxu/views.sdc
set wrapper      build/checks/top_model_[file rootname [file tail $view]].v

# Points between the view's grid points (data 5, 80, 200, 300, 400 ps and
# clock 10, 40, 80, 150 ps)
set data_slews  {30 150 250 350}
set clock_slews {20 60 100}
set limit 5.0
set output_load 5

# ----------------------------------------------------------------------------
# Lines of the view
# ----------------------------------------------------------------------------

# Every line must be a group, a closing brace, an attribute or a line of a
# values list; returns the lines that are none of these
proc model_unparsed {path} {
  set patterns {
    {^\s*$}
    {^\s*\}\s*$}
    {^\s*\w+\s*\([^{}]*\)\s*\{\s*$}
    {^\s*\w+\s*:\s*("[^"]*"|[^";{}\s][^;{}]*?)\s*;\s*$}
    {^\s*\w+\s*\([^{}]*\)\s*;\s*$}
    {^\s*values\s*\(\s*"[^"]*"\s*,\s*\\$}
    {^\s*"[^"]*"\s*,\s*\\$}
    {^\s*"[^"]*"\s*\)\s*;\s*$}
  }
  set unparsed {}
  set depth 0
  set number 0
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    incr number
    set known 0
    foreach pattern $patterns {
      if {[regexp $pattern $line]} {
        set known 1
        break
      }
    }
    if {!$known} {
      lappend unparsed "$number: [string trim $line]"
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  }
  close $channel
  if {$depth != 0} {
    lappend unparsed "end: $depth braces left open"
  }
  return $unparsed
}

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

# The same constraints on both sides, outputs into the same load, which is
# set before the first timing, since OpenSTA keeps a later one out of the
# delays. The paths between the two clocks are cut, so that each clock in
# turn sees its own checks alone.
proc model_constrain {} {
  global sdc output_load
  uplevel #0 [list source $sdc]
  set_propagated_clock [all_clocks]
  set_load $output_load [all_outputs]
  set_false_path -from [get_clocks clk] -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -to [get_clocks clk]
}

# Earliest and latest clock latency at the clock pins of every check
# (flops, clock gates, SRAMs and, in the view, the tiles' trees)
proc model_latency {side clock} {
  global view_ocv_early view_ocv_late

  # with_output_to_variable runs its body in its own frame, so the clock
  # goes in by value
  if {$side eq "flat"} {
    with_output_to_variable report [list report_clock_latency -clocks $clock -digits 3]
    set pattern {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*\n}
  } else {
    with_output_to_variable report [list report_clock_latency -clocks $clock -include_internal_latency -digits 3]
    set pattern {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+internal clock latency}
  }
  if {![regexp $pattern $report -> early late]} {
    model_fail "cannot run: unparsed clock latency report of $clock in the $side timing:\n$report"
  }

  # OpenSTA adds a macro's clock tree path to its latency underated
  if {$side eq "view"} {
    set early [expr {$early * $view_ocv_early}]
    set late  [expr {$late * $view_ocv_late}]
  }
  return [list $early $late]
}

proc model_slacks {port} {
  set values {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend values [get_property $port $property]
  }
  return $values
}

# Every input arrives and every output is required at the edge of each
# clock in turn
proc model_measure {side} {
  global data_slews clock_slews
  set clock_ports [get_ports {clk ring_clk}]
  set inputs  [all_inputs -no_clocks]
  set outputs [all_outputs]
  set found {}
  foreach clock {clk ring_clk} {
    set_input_delay -clock $clock 0 $inputs
    set_output_delay -clock $clock 0 $outputs
    foreach clock_slew $clock_slews {
      set_input_transition $clock_slew $clock_ports
      dict set found clock $clock,$clock_slew [model_latency $side $clock]
      foreach port $outputs {
        dict set found output $clock,$clock_slew [get_full_name $port] [model_slacks $port]
      }
      foreach data_slew $data_slews {
        set_input_transition $data_slew $inputs
        foreach port $inputs {
          dict set found input $clock,$clock_slew,$data_slew [get_full_name $port] [model_slacks $port]
        }
      }
    }
  }
  return $found
}

proc model_finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Worst of each side over the pins and the largest difference at one pin:
# {flat view largest pin}. A pin timed on one side only is noted under
# the item and left out of the figures.
set one_sided {}
proc model_compare {item flat model indexes} {
  global one_sided
  set worst_flat ""
  set worst_model ""
  set largest 0.0
  set largest_pin ""
  dict for {pin values} $flat {
    if {![dict exists $model $pin]} {
      model_fail "pin $pin is missing from the view's timing"
    }
    set others [dict get $model $pin]
    foreach index $indexes {
      set a [lindex $values $index]
      set b [lindex $others $index]
      if {[model_finite $a] != [model_finite $b]} {
        dict set one_sided $item $pin [expr {[model_finite $a] ? "flat only" : "view only"}]
        continue
      }
      if {![model_finite $a]} continue
      set worst_flat  [expr {$worst_flat eq "" ? $a : min($worst_flat, $a)}]
      set worst_model [expr {$worst_model eq "" ? $b : min($worst_model, $b)}]
      if {$largest_pin eq "" || abs($b - $a) > $largest} {
        set largest [expr {abs($b - $a)}]
        set largest_pin $pin
      }
    }
  }
  return [list $worst_flat $worst_model $largest $largest_pin]
}

# ----------------------------------------------------------------------------
# Both sides
# ----------------------------------------------------------------------------

foreach file [list $view $netlist $spef $tile_netlist $tile_spef $sdc] {
  if {![file exists $file]} {
    model_fail "cannot run: $file is missing"
  }
}
set unparsed [model_unparsed $view]

if {[catch {
  foreach lib [kit_liberty [string toupper $corner] {L R SL}] {
    read_liberty $lib
  }
  read_liberty $kit_dir/lib/NLDM/fakeram_256x64.lib

  # The view, in a wrapper with the netlist's own ports. It is timed first:
  # once the netlist's module serow_mxu is read, it would replace the cell.
  read_liberty $view
  set channel [open $netlist]
  set declarations {}
  set names {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range $name;"
      lappend names $name
    } elseif {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $channel
  if {![llength $names]} {
    error "no port declarations in $netlist"
  }
  file mkdir [file dirname $wrapper]
  set channel [open $wrapper w]
  puts $channel "module serow_mxu_view ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  serow_mxu u_engine ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design serow_mxu_view
  model_constrain
  set model [model_measure view]

  # The engine with its sixteen tiles, each with the tile's parasitics
  read_verilog $tile_netlist
  read_verilog $netlist
  link_design serow_mxu
  set tiles [get_cells -filter "ref_name == mxu_tile" *]
  if {[llength $tiles] != 16} {
    error "[llength $tiles] mxu_tile instances linked, 16 expected"
  }
  read_spef $spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
  model_constrain
  set flat [model_measure flat]
} message]} {
  model_fail "cannot run: $message"
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# Largest difference of each judged item, and a mark for the row
set differences {}
proc model_judge {item difference} {
  global limit differences
  set difference [expr {abs($difference)}]
  if {![dict exists $differences $item] || $difference > [dict get $differences $item]} {
    dict set differences $item $difference
  }
  return [expr {$difference > $limit ? "over $limit" : ""}]
}

puts ""
puts "Engine view $view against $netlist with $spef"
puts "and 16 x $tile_netlist with $tile_spef, corner [string toupper $corner], both modes merged ($sdc)"
puts "Inputs arriving and outputs required at the edge of each clock in turn, outputs into $output_load fF, no uncertainty; ps"

puts ""
puts "Input slack, worst over the inputs, and the largest difference at one pin"
puts [format "  %-8s %5s %5s  %-5s %9s %9s %7s   %7s  %-20s" clock clk data check flat view diff largest pin]
dict for {point flat_pins} [dict get $flat input] {
  lassign [split $point ,] clock clock_slew data_slew
  set model_pins [dict get $model input $point]
  foreach check {setup hold} indexes {{0 1} {2 3}} {
    set item "$clock input $check slack"
    lassign [model_compare $item $flat_pins $model_pins $indexes] worst_flat worst_model largest pin
    if {$worst_flat eq "" || $worst_model eq ""} {
      puts [format "  %-8s %5s %5s  %-5s %9s %9s" $clock $clock_slew $data_slew $check - -]
      continue
    }
    puts [format "  %-8s %5s %5s  %-5s %9.1f %9.1f %+7.1f   %7.1f  %-20s %s" $clock $clock_slew $data_slew $check \
      $worst_flat $worst_model [expr {$worst_model - $worst_flat}] $largest $pin [model_judge $item $largest]]
  }
}

puts ""
puts "Clock latency at the clock pins of every check: flat against the view's clock tree path, derated"
puts [format "  %-8s %5s  %9s %9s %7s   %9s %9s %7s" clock clk "flat late" "view max" diff "flat early" "view min" diff]
dict for {point flat_times} [dict get $flat clock] {
  lassign [split $point ,] clock clock_slew
  lassign $flat_times flat_early flat_late
  lassign [dict get $model clock $point] model_early model_late
  set late_difference  [expr {$model_late - $flat_late}]
  set early_difference [expr {$model_early - $flat_early}]
  puts [format "  %-8s %5s  %9.1f %9.1f %+7.1f   %9.1f %9.1f %+7.1f  %s" $clock $clock_slew $flat_late $model_late \
    $late_difference $flat_early $model_early $early_difference \
    [string trim "[model_judge "$clock latest clock latency" $late_difference] \
      [model_judge "$clock earliest clock latency" $early_difference]"]]
}

puts ""
puts "Output slack (clock to output), worst over the outputs, and the largest difference at one pin"
puts "Hold is listed, not judged: a clock-to-output arc holds the latest path only, which min analysis reads too"
puts [format "  %-8s %5s  %-5s %9s %9s %7s   %7s  %-20s" clock clk check flat view diff largest pin]
dict for {point flat_pins} [dict get $flat output] {
  lassign [split $point ,] clock clock_slew
  set model_pins [dict get $model output $point]
  foreach check {setup hold} indexes {{0 1} {2 3}} {
    set item "$clock output $check slack"
    lassign [model_compare $item $flat_pins $model_pins $indexes] worst_flat worst_model largest pin
    if {$worst_flat eq "" || $worst_model eq ""} {
      puts [format "  %-8s %5s  %-5s %9s %9s" $clock $clock_slew $check - -]
      continue
    }
    set verdict [expr {$check eq "setup" ? [model_judge $item $largest] : "not judged"}]
    puts [format "  %-8s %5s  %-5s %9.1f %9.1f %+7.1f   %7.1f  %-20s %s" $clock $clock_slew $check $worst_flat \
      $worst_model [expr {$worst_model - $worst_flat}] $largest $pin $verdict]
  }
}

# ----------------------------------------------------------------------------
# Ports without an arc
# ----------------------------------------------------------------------------

# Every input needs a setup check and every output a clock-to-output path
# on both sides, and every input but the resets a hold check. Pins timed on
# one side only count against the view.
proc model_timed {found kind indexes pin} {
  dict for {point pins} [dict get $found $kind] {
    foreach index $indexes {
      if {[model_finite [lindex [dict get $pins $pin] $index]]} {
        return 1
      }
    }
  }
  return 0
}

set untimed {}
set first_input  [lindex [dict keys [dict get $flat input]] 0]
set first_output [lindex [dict keys [dict get $flat output]] 0]
foreach pin [dict keys [dict get $flat input $first_input]] {
  foreach side {flat view} found [list $flat $model] {
    if {![model_timed $found input {0 1} $pin]} {
      lappend untimed "$pin (no setup, $side)"
    }
    if {$pin ni $view_reset_ports && ![model_timed $found input {2 3} $pin]} {
      lappend untimed "$pin (no hold, $side)"
    }
  }
}
foreach pin [dict keys [dict get $flat output $first_output]] {
  foreach side {flat view} found [list $flat $model] {
    if {![model_timed $found output {0 1} $pin]} {
      lappend untimed "$pin (no clock-to-output, $side)"
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
set failures 0
if {[llength $unparsed]} {
  puts [format "FAIL  top_model: %d unparsed line(s) in the view, first %s" [llength $unparsed] [lindex $unparsed 0]]
  incr failures
}
dict for {item pins} $one_sided {
  set shown [lrange [dict keys $pins] 0 3]
  puts [format "FAIL  top_model: %s timed on one side only at %d pin(s): %s" $item [dict size $pins] \
    [join [lmap pin $shown {string cat $pin " (" [dict get $pins $pin] ")"}] {, }]]
  incr failures
}
if {[llength $untimed]} {
  puts [format "FAIL  top_model: %d port check(s) without an arc: %s" [llength $untimed] \
    [join [lrange $untimed 0 5] {, }]]
  incr failures
}
dict for {item difference} $differences {
  if {$difference > $limit} {
    puts [format "FAIL  top_model: %s differs by up to %.1f ps, over %.1f" $item $difference $limit]
    incr failures
  }
}
if {$failures} {
  exit 1
}
puts [format "PASS  top_model: every difference within %.1f ps" $limit]
exit 0

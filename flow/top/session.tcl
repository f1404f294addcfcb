# ============================================================================
# session.tcl     Libraries and views of a serow_mxu session
# ============================================================================

source flow/common/kit.tcl

set_thread_count 4

# Thread count of the engine's routing and repair stages. At the kit's 8,
# run e18's five detailed routes (route, ECO, fix, hold) took about 3.5 of
# its 6 hours, and run e20 added a sixth (the trim stage's hold round).
# The machine has 15 cores; during the engine's flow only the tile's
# sign-off (3 jobs) runs beside it, and at 8 threads the detailed router
# held 29 GB of the 47. The count is pinned, since results repeat only at
# a fixed count.
set top_threads 12

set top_out build/serow_mxu

# Tile views: the hardened tile once it exists, else the provisional abstract
set top_tile_views build/mxu_tile/views
if {![file exists $top_tile_views/mxu_tile.lef]} {
  set top_tile_views build/serow_mxu/provisional
  puts "NOTE: mxu_tile views from $top_tile_views"
}

set top_vts {L R SL}

# Kit tables that differ between corners, left as the kit has them
suppress_message STA 1111
suppress_message STA 1212

# ----------------------------------------------------------------------------
# LEF and Liberty
# ----------------------------------------------------------------------------

proc top_sram_liberty {corner} {
  global kit_dir top_out
  set copy $top_out/lib/fakeram_256x64_$corner.lib
  if {![file exists $copy]} {
    file mkdir [file dirname $copy]
    set source [open $kit_dir/lib/NLDM/fakeram_256x64.lib]
    set text [read $source]
    close $source
    regsub {library\s*\(\s*fakeram_256x64\s*\)} $text "library (fakeram_256x64_$corner)" text
    set target [open $copy w]
    puts -nonewline $target $text
    close $target
  }
  return $copy
}

proc top_read_views {{corners {ss ff}}} {
  global kit_tech_lef kit_dir top_tile_views top_vts
  read_lef $kit_tech_lef
  foreach lef [kit_cell_lefs $top_vts] {
    read_lef $lef
  }
  read_lef $kit_dir/lef/fakeram_256x64.lef
  read_lef $top_tile_views/mxu_tile.lef

  # The SRAM has a typical view only, read once for each corner under a
  # name of its own, since a library name can be loaded only once.
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_liberty [string toupper $corner] $top_vts] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner [top_sram_liberty $corner]
    read_liberty -corner $corner $top_tile_views/mxu_tile_$corner.lib
  }
}

proc top_open {stage} {
  global top_out
  top_read_views
  read_db $top_out/$stage.odb
}

# SLVT only where repair needs it, thin cells never
proc top_dont_use {} {
  global kit_dont_use
  set_dont_use [concat $kit_dont_use {ICG* SDF* DFFL* DHL* DLL*}]
}

# Tiles by row and column, read from the names of their generate blocks
proc top_tiles {} {
  set tile_at {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "mxu_tile"} continue
    if {![regexp {g_row\\?\[(\d+)\\?\]\.g_column\\?\[(\d+)\\?\]} [$inst getName] -> r c]} {
      error "tile [$inst getName] has no row and column in its name"
    }
    dict set tile_at $r,$c $inst
  }
  return $tile_at
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

proc top_read_sdc {mode} {
  source constraints/serow_mxu/$mode.sdc
}

# ----------------------------------------------------------------------------
# Tile clock tree
# ----------------------------------------------------------------------------

# The tile's tree from its view, at the slew on its clk pin. The view holds
# it without derates, as the flow's arrivals are (midway between early and
# late); derated adds the SDC's 5%, as flat timing reads it. The view may
# give a scalar or a table over the clk pin's transition.
proc top_tile_tree {corner kind slew {derated 0}} {
  global top_tile_views top_tile_tree_text
  if {![info exists top_tile_tree_text($corner)]} {
    set channel [open $top_tile_views/mxu_tile_$corner.lib]
    set top_tile_tree_text($corner) [read $channel]
    close $channel
  }
  set text $top_tile_tree_text($corner)
  if {![regexp "timing_type\\s*:\\s*${kind}_clock_tree_path;(.*)" $text -> rest]} {
    error "top_tile_tree: no ${kind}_clock_tree_path in the $corner view"
  }
  regexp {cell_rise\s*\(([^)]*)\)\s*\{([^\}]*)\}} $rest -> template body
  regexp {values\s*\(\s*"([^"]*)"} $body -> values
  set values [split [string map {" " ""} $values] ,]
  if {$template eq "scalar"} {
    set value [lindex $values 0]
  } else {
    regexp {index_1\s*\(\s*"([^"]*)"} $body -> index
    set index [split [string map {" " ""} $index] ,]
    set last [expr {[llength $index] - 1}]
    set i 0
    while {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {
      incr i
    }
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    set value [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  if {!$derated} {
    return $value
  }
  return [expr {$value * ($kind eq "max" ? 1.05 : 0.95)}]
}

# Flops of one tile, counted in its netlist
proc top_tile_flops {} {
  set channel [open build/mxu_tile/final.v]
  set count [regexp -all -line {^\s*(SDFH|DFFH)\S+\s} [read $channel]]
  close $channel
  return $count
}

# Clock pin slew of a tile, in ps
proc top_tile_clock_slew {pin} {
  return [get_property $pin slew_max]
}

# ----------------------------------------------------------------------------
# Clock buffers that drive nothing
# ----------------------------------------------------------------------------

# Takes out every H-tree or balance buffer (clk_*) that drives no pin, again
# until none is left, since taking one out can leave its feed idle too.
# With destroy_feed_wires, the net that fed each one loses its wire, to be
# routed again. Returns one "name (master at x, y)" a buffer.
proc top_remove_idle_clock_buffers {{destroy_feed_wires 0}} {
  set block [ord::get_db_block]
  set removed {}
  set dangling 1
  while {$dangling} {
    set dangling 0
    foreach inst [$block getInsts] {
      if {![string match clk_* [$inst getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL"} continue
      set net [$output getNet]
      set loads 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        incr loads [llength [$net getBTerms]]
      }
      if {$loads} continue
      set feed [[$inst findITerm A] getNet]
      $inst setDoNotTouch 0
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
      }
      lappend removed "[$inst getName] ([[$inst getMaster] getName] at [join [$inst getLocation] {, }])"
      odb::dbInst_destroy $inst
      if {$destroy_feed_wires && $feed ne "NULL" && [$feed getWire] ne "NULL"} {
        odb::dbWire_destroy [$feed getWire]
      }
      set dangling 1
    }
  }
  return $removed
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The strip registers and their copies: every flop that drives a tile's
# act_data or wgt_data pin through repeaters. Names without escapes.
proc top_strip_registers {} {
  global top_strip_names
  if {[info exists top_strip_names]} {
    return $top_strip_names
  }
  set top_strip_names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![regexp {^(act|wgt)_data\[} [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq ""} break
        if {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
          set net [[$driver findITerm A] getNet]
          continue
        }
        dict set top_strip_names [string map {\\ {}} [$driver getName]] 1
        break
      }
    }
  }
  return $top_strip_names
}

proc top_is_strip_register {name} {
  return [dict exists [top_strip_registers] [string map {\\ {}} $name]]
}

# Register groups of the top for the clock table: the input strips, then
# each module
proc top_clock_group {name} {
  if {[top_is_strip_register $name]} {
    return strips
  }
  if {[regexp {^(u_[a-z_]+)[./]} $name -> module]} {
    return $module
  }
  return top
}

# Clock arrivals at SS and FF: midway between early and late as the flow
# balances them, and late as flat timing reads them. Tiles count their
# own flops at the pin's arrival plus the view's tree at the pin's slew.
proc top_clock_report {file} {
  set channel [open $file w]
  set tile_flops [top_tile_flops]
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  foreach corner {ss ff} {
    set groups {}
    set late_all {}
    set mid_sum 0.0
    set mid_count 0
    dict for {pin corners} $registers {
      if {![dict exists $corners $corner]} continue
      set mid [sta::time_sta_ui [dict get $corners $corner]]
      set late $mid
      dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
        if {[lindex $key 0] eq "clk" && [lindex $key 1] eq $corner} {
          set late [sta::time_sta_ui $time]
        }
      }
      set group [top_clock_group [get_full_name [$pin instance]]]
      dict lappend groups $group $late
      lappend late_all $late
      set mid_sum [expr {$mid_sum + $mid}]
      incr mid_count
    }
    puts $channel [format "Corner %s" [string toupper $corner]]
    puts $channel [format "  %-26s %9s %9s %9s %9s" tile "pin late" slew "tree" "latest"]
    set tile_late {}
    foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
        [get_pins -of_objects [get_cells -filter "ref_name == mxu_tile" *]]] {
      if {[get_property $pin lib_pin_name] ne "clk"} continue
      set vertex [lindex [$pin vertices] 0]
      set mid [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]]
      set late $mid
      dict for {key time} [::clock_arrival::edges $vertex rise max] {
        if {[lindex $key 0] eq "clk" && [lindex $key 1] eq $corner} {
          set late [sta::time_sta_ui $time]
        }
      }
      set slew [top_tile_clock_slew $pin]
      set tree [top_tile_tree $corner max $slew 1]
      set nominal [top_tile_tree $corner max $slew]
      lappend tile_late [expr {$late + $tree}]
      lappend late_all [expr {$late + $tree}]
      # The tile's mean flop lands about 6 ps before its latest (run t8)
      set mid_sum [expr {$mid_sum + $tile_flops * ($mid + $nominal - 6.0)}]
      incr mid_count $tile_flops
      puts $channel [format "  %-26s %9.1f %9.1f %9.1f %9.1f" [regsub {/clk$} [get_full_name $pin] {}] \
        $late $slew $tree [expr {$late + $tree}]]
    }
    puts $channel [format "  %-26s %9s %9s %9s" group flops earliest latest]
    foreach group [lsort [dict keys $groups]] {
      set times [dict get $groups $group]
      puts $channel [format "  %-26s %9d %9.1f %9.1f" $group [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    set mean [expr {$mid_sum / $mid_count}]
    puts $channel [format "  tiles latest %.1f .. %.1f ps, flat mean (midway) %.1f ps over %d flops" \
      [tcl::mathfunc::min {*}$tile_late] [tcl::mathfunc::max {*}$tile_late] $mean $mid_count]
    puts $channel [format "  insertion %.1f ps, skew %.1f ps (late arrivals)" \
      [tcl::mathfunc::max {*}$late_all] [expr {[tcl::mathfunc::max {*}$late_all] - [tcl::mathfunc::min {*}$late_all]}]]
  }
  close $channel
}

proc top_report {stage} {
  global top_out
  set file $top_out/reports/$stage.rpt
  file mkdir $top_out/reports
  report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $file
  report_checks -path_delay min -corner ff -group_path_count 3 -format full_clock_expanded >> $file
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set area [sta::format_area [rsz::design_area] 0]
  set line [format "%-12s setup_wns %8.1f  setup_tns %10.1f  hold_wns %8.1f  area_um2 %s" \
    $stage $setup_wns $setup_tns $hold_wns $area]
  puts $line
  set summary [open $top_out/reports/summary.txt a]
  puts $summary $line
  close $summary
}

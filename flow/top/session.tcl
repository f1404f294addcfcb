# ============================================================================
# session.tcl     Libraries and views of a serow_mxu session
# ============================================================================

source flow/common/kit.tcl

set_thread_count 4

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
# Reports
# ----------------------------------------------------------------------------

# Clock insertion from the clk pin to every flop, the tiles' included: a
# tile flop's is the arrival at the tile's clock pin plus the tile's own
# tree, which its Liberty gives as max_clock_tree_path
proc top_clock_report {file} {
  global top_tile_views
  set channel [open $file w]
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  foreach corner {ss ff} {
    set lib [open $top_tile_views/mxu_tile_$corner.lib]
    set text [read $lib]
    close $lib
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> tile_tree
    set top_times {}
    dict for {pin corners} $latencies {
      if {[dict exists $corners $corner]} {
        lappend top_times [sta::time_sta_ui [dict get $corners $corner]]
      }
    }
    set tile_times {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == mxu_tile" *]] {
      if {[get_property $pin lib_pin_name] ne "clk"} continue
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $arrival clk $corner]} {
        lappend tile_times [expr {[sta::time_sta_ui [dict get $arrival clk $corner]] + $tile_tree}]
      }
    }
    set all [concat $top_times $tile_times]
    puts $channel [format "%-3s top flops %5d  %6.1f .. %6.1f ps   tile flops %3d  %6.1f .. %6.1f ps (tile tree %.1f)   insertion %6.1f  skew %6.1f" \
      $corner [llength $top_times] [tcl::mathfunc::min {*}$top_times] [tcl::mathfunc::max {*}$top_times] \
      [llength $tile_times] [tcl::mathfunc::min {*}$tile_times] [tcl::mathfunc::max {*}$tile_times] $tile_tree \
      [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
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

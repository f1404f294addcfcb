# ============================================================================
# vt_mix.tcl     Vt shares over the tile and top levels
# ============================================================================

source [file dirname [info script]]/common.tcl

check_run {

set tile_db [check_env CHECK_TILE_DB]
set top_db  [check_env CHECK_TOP_DB]

# Cells of one database by Vt, with fill, taps and decaps apart and macros
# counted by master
proc vt_count {path} {
  if {![file exists $path]} {
    error "database $path is missing"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set counts [dict create SL 0 L 0 R 0 physical 0]
  set macros [dict create]
  set unknown {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
      dict incr macros $name
    } elseif {[cell_is_physical $name]} {
      dict incr counts physical
    } elseif {[set vt [cell_vt $name]] ne ""} {
      dict incr counts $vt
    } else {
      lappend unknown $name
    }
  }
  odb::dbDatabase_destroy $db
  return [list $counts $macros [lsort -unique $unknown]]
}

lassign [vt_count $tile_db] tile_counts tile_macros tile_unknown
lassign [vt_count $top_db]  top_counts  top_macros  top_unknown

foreach name [concat $tile_unknown $top_unknown] {
  check_fail "cell $name has no Vt suffix"
}
if {[dict size $tile_macros]} {
  check_fail "the tile holds macros: $tile_macros"
}
set copies [expr {[dict exists $top_macros mxu_tile] ? [dict get $top_macros mxu_tile] : 0}]
if {$copies != 16} {
  check_fail "the top holds $copies tiles, 16 expected"
}

# Shares over all levels: the top's own cells and each tile copy's
set total [dict create]
foreach key {SL L R physical} {
  dict set total $key [expr {[dict get $top_counts $key] + $copies * [dict get $tile_counts $key]}]
}
set cells [expr {[dict get $total SL] + [dict get $total L] + [dict get $total R]}]
if {$cells == 0} {
  error "no cells counted"
}

puts "Vt mix of $top_db with $copies x $tile_db"
puts ""
puts [format "  %-6s %10s %10s %10s %8s   %s" Vt tile top "all levels" share target]
foreach key {SL L R} label {SLVT LVT RVT} target {"at most 28%" "free" "free"} {
  puts [format "  %-6s %10d %10d %10d %7.2f%%   %s" $label [dict get $tile_counts $key] \
    [dict get $top_counts $key] [dict get $total $key] [expr {100.0 * [dict get $total $key] / $cells}] $target]
}
puts [format "  %-6s %10d %10d %10d" cells \
  [expr {[dict get $tile_counts SL] + [dict get $tile_counts L] + [dict get $tile_counts R]}] \
  [expr {[dict get $top_counts SL] + [dict get $top_counts L] + [dict get $top_counts R]}] $cells]
puts [format "  %-6s %10d %10d %10d   %s" physical [dict get $tile_counts physical] \
  [dict get $top_counts physical] [dict get $total physical] "fill, tap and decap cells, not in the shares"]
puts [format "  %-6s %10s %10s" macros "-" [join [lmap {name count} $top_macros {set _ "$count $name"}] ", "]]

set share [expr {100.0 * [dict get $total SL] / $cells}]
if {$share > 28.0} {
  check_fail [format "SLVT share %.2f%% is above 28%%" $share]
}

}

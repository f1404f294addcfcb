# ============================================================================
# views.tcl     Tile Liberty model and LEF abstract
# ============================================================================

source flow/common/kit.tcl
set_thread_count $kit_threads
set out build/mxu_tile

# One corner a session: with both loaded, the fast model would get the slow
# clock-to-output and hide hold misses at the top
set corner $::env(VIEW_CORNER)
kit_read_corners {L R SL} [list $corner]

read_db $out/final.odb
read_spef $out/final.spef

set ::clock_tree_built 1
read_sdc constraints/mxu_tile/views.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name mxu_tile_$corner -cell_name mxu_tile $out/views/mxu_tile_$corner.lib

# The abstract blocks M1 to M5 over the whole tile apart from the pins
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/views/mxu_tile.lef
}

# ============================================================================
# grt_capacity.tcl     Global-route capacity of a small die with one tile
# ============================================================================
#
# Probe, not a check: it prints the global router's resources analysis
# (GRT-0053) for a 120 x 120 um die holding three inverters and, when the
# netlist instantiates it, one mxu_tile placed in the middle. Run by
# grt_capacity.sh, which gives it each variant of the tile's abstract.
# Inputs from the environment: TILE_LEF, NETLIST.

set kit_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
read_lef $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(TILE_LEF)
read_verilog $::env(NETLIST)
link_design probe
initialize_floorplan -die_area {0 0 120 120} -core_area {0 0 120 120} -site asap7sc7p5t
# The engine's tracks (flow/top/floorplan.tcl)
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.270
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
if {[[ord::get_db_block] findInst u_tile] ne "NULL"} {
  place_inst -name u_tile -origin {30.24 30.24} -orientation R0 -status FIRM
}
place_inst -name u1 -origin {5.04 5.13} -orientation R0 -status PLACED
place_inst -name u2 -origin {100.08 100.17} -orientation R0 -status PLACED
place_inst -name u3 -origin {5.04 100.17} -orientation R0 -status PLACED
place_pins -hor_layers M4 -ver_layers M5
set_routing_layers -signal M2-M7
global_route -verbose

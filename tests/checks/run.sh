#!/bin/sh
# ============================================================================
# run.sh     Each project check seen to fail on damaged input
# ============================================================================

OPENROAD=${OPENROAD:-openroad -no_init -no_splash -exit -threads 2}
STA=${STA:-sta -no_init -exit}
TILE_DB=${TILE_DB:-build/mxu_tile/4_place.odb}
TOP_DB=${TOP_DB:-build/serow_mxu/2_2_pdn.odb}
BAD=build/checks/bad
mkdir -p $BAD
status=0

# expect NAME TEXT COMMAND...: the command must exit non-zero and print TEXT
expect() {
  name=$1
  text=$2
  shift 2
  log=$BAD/$name.log
  env "$@" > $log 2>&1
  code=$?
  if [ $code -ne 0 ] && grep -q "^FAIL .*$text" $log; then
    echo "fails as expected  $name: $(grep -m1 "^FAIL .*$text" $log)"
  else
    echo "FAIL  $name: exit $code without 'FAIL ... $text' (see $log)"
    status=1
  fi
}

# Damaged copies
TILE_DB=$TILE_DB $OPENROAD tests/checks/floorplan_bad.tcl > $BAD/floorplan_bad.log 2>&1 || status=1
TOP_DB=$TOP_DB $OPENROAD tests/checks/floorplan_bad_top.tcl > $BAD/floorplan_bad_top.log 2>&1 || status=1
TILE_DB=$TILE_DB $OPENROAD tests/checks/vt_loads_bad.tcl > $BAD/vt_loads_bad.log 2>&1 || status=1
TILE_DB=$TILE_DB $OPENROAD tests/checks/scan_ports_bad.tcl > $BAD/scan_ports_bad.log 2>&1 || status=1
sed 's/-period 1000/-period 600/' constraints/mxu_tile/func.sdc > $BAD/tight.sdc
cat > $BAD/clones.txt <<LIST
original                clone                            row  col  d_before  q_before   d_after   q_after
act_data_q[0]_reg       act_data_q[0]_reg_tile_0_0         0    0     120.0      80.0     150.0     140.0
act_data_q[1]_reg       act_data_q[1]_reg_tile_0_0         0    0     slack
LIST

# Floorplan: a west pin moved north, a flop cut from its chain, M7 routing
expect floorplan_pin "pin(s) off their side or layer" \
  CHECK_DB=$BAD/tile.odb CHECK_FLOW_DIR=$BAD/flow $OPENROAD scripts/checks/floorplan.tcl
expect floorplan_chain "scan flop(s) on no chain" \
  CHECK_DB=$BAD/tile.odb CHECK_FLOW_DIR=$BAD/flow $OPENROAD scripts/checks/floorplan.tcl
expect floorplan_layer "route.tcl sets signal M7, above M5" \
  CHECK_DB=$BAD/tile.odb CHECK_FLOW_DIR=$BAD/flow $OPENROAD scripts/checks/floorplan.tcl
expect floorplan_missing "database build/checks/bad/none.odb is missing" \
  CHECK_DB=$BAD/none.odb $OPENROAD scripts/checks/floorplan.tcl

# Floorplan of the top: an SRAM turned R90, a tile channel widened
expect floorplan_sram "is R90, not R0 or MY" \
  CHECK_DB=$BAD/top.odb $OPENROAD scripts/checks/floorplan.tcl
expect floorplan_channel "above 12 um" \
  CHECK_DB=$BAD/top.odb $OPENROAD scripts/checks/floorplan.tcl

# Vt mix: half the tile's cells on SLVT
expect vt_share "SLVT share" \
  CHECK_TILE_DB=$BAD/tile_vt.odb CHECK_TOP_DB=$TOP_DB $OPENROAD scripts/checks/vt_mix.tcl

# Loads: 30 extra loads on exp_wgt_q[0]; a clone list with an unparsed line
expect loads_fanout "exp_wgt_q.* with 3[0-9] loads" \
  CHECK_TILE_DB=$BAD/tile_loads.odb CHECK_TOP_DB=$BAD/none.odb $OPENROAD scripts/checks/loads.tcl
expect loads_clones "unparsed clone list line" \
  CHECK_TILE_DB=$TILE_DB CHECK_TOP_DB=$TOP_DB CHECK_CLONES=$BAD/clones.txt \
  CHECK_CLONE_TABLE=$BAD/clone_table.txt $OPENROAD scripts/checks/loads.tcl

# Scan enable: the same copy, whose 30 flops take SE from a register
expect floorplan_scan_enable "SE off scan_en" \
  CHECK_DB=$BAD/tile_loads.odb $OPENROAD scripts/checks/floorplan.tcl

# Scan inputs: a flop's D pin on a tile scan input
expect scan_ports_data "tile scan_in.*reaches .*/D" \
  CHECK_TILE_DB=$BAD/tile_scan.odb CHECK_TOP_DB=$TOP_DB $OPENROAD scripts/checks/scan_ports.tcl

# Reset paths: a small netlist in which the synchronizer output reaches a
# register's D and a clock gate's enable, and a register of the reset alone
# drives a port; copies with an unknown cell, the clears tied off and a
# line that does not parse; no netlist
sed 's/AND2x2_ASAP7_75t_R /AND2x9_ASAP7_75t_R /' tests/cases/reset_paths_bad.v > $BAD/reset_cell.v
sed 's/[.]RESETN(rst_n)/.RESETN(high)/' tests/cases/reset_paths_bad.v > $BAD/reset_tied.v
sed 's/^endmodule/endmodul/' tests/cases/reset_paths_bad.v > $BAD/reset_parse.v
expect reset_paths_register "request_reg/D .*D also reads update" \
  CHECK_NETLIST=tests/cases/reset_paths_bad.v $STA scripts/checks/reset_paths.tcl
expect reset_paths_gate "u_shadow_gate/ENA (ICGx1_ASAP7_75t_R)" \
  CHECK_NETLIST=tests/cases/reset_paths_bad.v $STA scripts/checks/reset_paths.tcl
expect reset_paths_port "status_reg/D .*its output reaches port status_out" \
  CHECK_NETLIST=tests/cases/reset_paths_bad.v $STA scripts/checks/reset_paths.tcl
expect reset_paths_cell "cell AND2x9_ASAP7_75t_R of 2 instance(s) is missing" \
  CHECK_NETLIST=$BAD/reset_cell.v $STA scripts/checks/reset_paths.tcl
expect reset_paths_tied "no flop with an asynchronous clear or set" \
  CHECK_NETLIST=$BAD/reset_tied.v $STA scripts/checks/reset_paths.tcl
expect reset_paths_parse "syntax error" \
  CHECK_NETLIST=$BAD/reset_parse.v $STA scripts/checks/reset_paths.tcl
expect reset_paths_missing "netlist build/checks/bad/none.v is missing" \
  CHECK_NETLIST=$BAD/none.v $STA scripts/checks/reset_paths.tcl

# Stages: the tile timed at 600 ps
expect stages_tight "stage mul misses" \
  CHECK_DB=$TILE_DB CHECK_SDC=$BAD/tight.sdc $OPENROAD scripts/checks/stages.tcl

# Tile model: one write_timing_model view of the grid, written at a single
# transition; the slow view with its clock tree paths 20 ps late; no view
awk '/cell_(rise|fall)\(clock_tree_slew\) \{/ { late = 1 }
     late && /values\(/ {
       split($0, parts, "\"")
       count = split(parts[2], values, ", ")
       shifted = ""
       for (i = 1; i <= count; i++) shifted = shifted (i > 1 ? ", " : "") sprintf("%.5f", values[i] + 20)
       $0 = parts[1] "\"" shifted "\"" parts[3]
       late = 0
     }
     { print }' build/mxu_tile/views/mxu_tile_ss.lib > $BAD/mxu_tile_ss_late_tree.lib
expect model_single_slew "input setup slack differs" \
  TILE_MODEL_VIEW=build/mxu_tile/views/grid/mxu_tile_ss_clk10.lib $STA scripts/checks/tile_model.tcl
expect model_late_tree "latest clock arrival differs" \
  TILE_MODEL_VIEW=$BAD/mxu_tile_ss_late_tree.lib $STA scripts/checks/tile_model.tcl
expect model_missing "mxu_tile_none.lib is missing" \
  TILE_MODEL_VIEW=$BAD/mxu_tile_none.lib $STA scripts/checks/tile_model.tcl

exit $status

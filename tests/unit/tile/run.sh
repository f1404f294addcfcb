#!/bin/sh
# ============================================================================
# run.sh     Build and run the mxu_tile unit testbench
# ============================================================================
# Usage: tests/unit/tile/run.sh [RTL_DIR] from the repository root.

set -e
rtl=${1:-rtl}
out=build/unit_tile
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p $out
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -j 2 --threads 1 --Mdir $out/obj --top-module mxu_tile_tb \
  -v $cells $rtl/mxu_clock_gate.sv $rtl/tile/*.sv tests/unit/tile/mxu_tile_tb.sv \
  > $out/build.log 2>&1
$out/obj/Vmxu_tile_tb

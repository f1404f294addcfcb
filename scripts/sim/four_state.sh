#!/usr/bin/env bash
# ============================================================================
# four_state.sh     Four-state power-up reset simulation of the RTL
# ============================================================================
#
# Usage: scripts/sim/four_state.sh [RTL_DIRECTORY]

set -euo pipefail
cd "$(dirname "$0")/../.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
IVERILOG=${IVERILOG:-iverilog}
VVP=${VVP:-vvp}

rtl=${1:-rtl}
work=build/sim/four_state
rm -rf "$work"
mkdir -p "$work"

fail() {
  echo "FOUR STATE FAIL: $*"
  exit 1
}

# The kit's sequential models carry the clock gate cell
"$IVERILOG" -g2012 -o "$work/four_state.vvp" -s four_state_tb \
  tests/sim/four_state_tb.v "$rtl"/*.sv "$rtl"/tile/*.sv tb/models/fakeram_256x64.sv \
  "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  > "$work/compile.log" 2>&1 || { grep -v "sorry: ifnone" "$work/compile.log" | tail -n 20; fail "compile"; }

"$VVP" -n "$work/four_state.vvp" > "$work/simulation.log" 2>&1 || true
cat "$work/simulation.log"
grep -q "^FOUR STATE PASS" "$work/simulation.log" || fail "simulation"

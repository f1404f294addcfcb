#!/bin/bash
# ============================================================================
# grt_capacity.sh     Which part of the tile's abstract costs M6 capacity
# ============================================================================
#
# Probe, not a check. Usage: scripts/probes/grt_capacity.sh [TILE_LEF]
# (default build/mxu_tile/views/mxu_tile.lef). It writes variants of the
# abstract to a scratch folder, runs grt_capacity.tcl on each and prints
# the global router's original M5, M6 and M7 resources:
#   no tile            the die without the tile
#   full               the abstract as built
#   no M5 obstruction  the abstract without its M5 OBS rectangle
#   no pins            the abstract without any pin
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
lef=$(realpath "${1:-build/mxu_tile/views/mxu_tile.lef}")
work=$(mktemp -d /tmp/grt_capacity.XXXXXX)
cd "$work"
cat > probe_tile.v <<'V'
module probe(input a, output y);
  wire n1, n2;
  INVx2_ASAP7_75t_R u1 (.A(a), .Y(n1));
  INVx2_ASAP7_75t_R u2 (.A(n1), .Y(n2));
  INVx2_ASAP7_75t_R u3 (.A(n2), .Y(y));
  mxu_tile u_tile ();
endmodule
V
grep -v u_tile probe_tile.v > probe_notile.v
cp "$lef" full.lef
python3 - "$lef" <<'P'
import re, sys
text = open(sys.argv[1]).read()
no_obs = re.sub(r'    LAYER M5 ;\n(     RECT [^\n]*\n)+', '', text.split('  OBS\n')[1])
head = text.split('  OBS\n')[0]
if no_obs == text.split('  OBS\n')[1]:
    sys.exit('grt_capacity: no M5 obstruction found in the abstract')
open('no_m5_obs.lef', 'w').write(head + '  OBS\n' + no_obs)
no_pins = re.sub(r'  PIN (\S+)\n.*?  END \1\n', '', text, flags=re.S)
if no_pins == text:
    sys.exit('grt_capacity: no pin found in the abstract')
open('no_pins.lef', 'w').write(no_pins)
P
printf '%-20s %10s %10s %10s\n' variant M5 M6 M7
for variant in "no tile:full.lef:probe_notile.v" "full:full.lef:probe_tile.v" \
               "no M5 obstruction:no_m5_obs.lef:probe_tile.v" "no pins:no_pins.lef:probe_tile.v"; do
  IFS=: read -r name file netlist <<< "$variant"
  TILE_LEF=$file NETLIST=$netlist openroad -no_init -no_splash -exit "$here/grt_capacity.tcl" > "${file%.lef}_$netlist.log" 2>&1
  row=$(awk '/GRT-0053/{on=1} on && /^M[567] / && n < 3 {printf " %10s", $3; n++}' "${file%.lef}_$netlist.log")
  [ -n "$row" ] || { echo "grt_capacity: no resources analysis for '$name'"; exit 1; }
  printf '%-20s%s\n' "$name" "$row"
done
echo "logs in $work"

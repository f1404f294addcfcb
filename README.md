# Serow-MXU

Serow-MXU is a block-floating-point requantizing matrix engine for a cloud
inference accelerator, hardened in ASAP7 at 1.0 GHz. Operands are blocks of
16 signed INT8 mantissas with a shared E8M0 exponent. Each cycle the engine
takes eight activation blocks and four weight blocks and performs 512
multiply-accumulates in sixteen copies of one hardened tile (`mxu_tile`, two
output rows of one column each) under the top level `serow_mxu`. The top
holds the input registers in its west and north strips (with one copy for
each tile pair or tile), the pass sequencer, the drain into four 256 x 64
SRAMs, the requantizer with nearest-even and stochastic rounding, the
credit-based output queue and the configuration ring. The specification is
in [doc/specification.rst](doc/specification.rst), the port-level behaviour
in [doc/interface.rst](doc/interface.rst) and what chip integration needs in
[doc/integration.rst](doc/integration.rst).

<img src="runs/serow_mxu_e20.png" width="320" alt="routed serow_mxu, metal layers M2 to M7">

*The engine of run e20 (290.7 x 342.9 um, e18's floorplan; not signed
off), M2 to M7: sixteen tiles with the broadcast on M6 and M7 over them,
the channels, and the south band with its four SRAMs. Release 1.0's
engine (run e10) is runs/serow_mxu.png; the tile is
runs/mxu_tile_t10.png.*

## Status

**Release 1.0 (commit ecefb89) is signed off at both levels. No engine
with the current tile (t10) is signed off yet: the last engine, run e20,
passes every sign-off item but its die-area goal, and the release needs
a clean `make signoff` of one commit, which has not been run since the
last fixes.**

- Run e20 is `make signoff` of commit eff33ad in a checkout whose build
  folder held run e18's engine, so make restarted at the engine's trim
  stage; run e19 (97ef012) had restarted it at the hold stage
  ([runs/top_e19_e20.rst](runs/top_e19_e20.rst)). Neither is a clean
  build. Run e18, the last clean one, is `make signoff` of 8bacfe5 from
  an empty build folder ([runs/top_e18.rst](runs/top_e18.rst)).
- `mxu_tile` (run t10, RTL 3f691a2) gave **SIGNOFF PASS** (27 checks) in
  e18 and again in e20: setup +67.5 ps, hold +12.2 ps.
- `serow_mxu` (e20) gave SIGNOFF FAIL in its run, on two rows of
  signoff/pending whose items now pass (port-register skew 38.2 ps
  against 50, e18 58.2; clock-pin slew at TT 29.4 ps against 60, e18
  107.0); those rows were then removed. Every other item passed: setup
  +11.5 ps, hold +1.9 ps at FF, no slew miss, routing, DRC and LVS clean,
  IR drop 1.32% / 1.28% ([runs/serow_mxu_signoff_e20.txt](runs/serow_mxu_signoff_e20.txt)).
  Open under `signoff`: the die area, 99,675 um2 against 95,000
  (signoff/pending). A full sign-off run with the updated signoff/pending
  was not made; `signoff run --only clocks,goals` on e20 with it passed
  `clocks` (16 of 16 items), and cannot judge the goals alone.
- Own checks of e20: the flat clock passes for the first time (587.0 ps
  and 94.0 ps at SS against 590 and 100; e18 590.6 and 117.1), as do
  the flat stage table (mul +49.0 ps, spread 47.9 ps), flat timing in
  both modes at SS and FF, loads, Vt mix, tile model, scan shift through
  every chain of both levels and the four-state simulation. It fails the
  engine's floorplan: e20 keeps e18's floorplan, with a tile channel of
  12.024 um against 12.
- What changed for e19 and e20: the hold stage corrects the clock before
  its repair (the far leaf buffer moved to its flops; delay pads on strip
  gates that lead the flat mean by more than 40 ps; SLVT ahead of tiles
  later than 580 ps), and the trim stage repairs hold again and routes
  where the hold stage's route left less than 1 ps (e19: -5.5 ps at FF).
- Committed after e20 and not yet in any full run (commit 027d20f and
  later): the floorplan's nominal channel one site under 12 um, read back
  after `place_macro` (alone on e18's inputs: 10.248 to 11.976 um); the
  tree stage, rather than the fix stage, takes out idle clock buffers
  (e18's late removal put the west H-tree leaves on M4 and made tile
  column 0 up to 19 ps later); the engine's stages at 12 threads (e20's
  trim stage alone: 31.1 minutes against 42.0 at 8, same figures); one
  shared legalize-and-route file for the four ECO stages, whose DRT-1231
  retry in the ECO stage now clears only the named cell's nets (run with
  routing stubbed only). Since
  97ef012, `make signoff` runs the engine's scan shift beside its
  sign-off (as in e20).
- Weaknesses carried from earlier runs and not rechecked on e20: the port
  hold buffers (6,111 at e16's tree stage, traced to the strips' clock at
  FF, not fixed) and the tile views' output hold, up to 7.8 ps optimistic
  against flat timing. Thin margins in e20: sign-off's hold, 1.9 ps at
  FF (the output queue's read-pointer copies into `out_data`, whose
  capture clock comes 82 ps after the launch at FF), and data slew,
  311.4 ps against 320 at SS (2.7% under); the flat clock's insertion,
  587.0 ps against 590 (0.5% under), set by the sequencer's latest flop
  `u_sequencer.pending_exp_a[7]_reg`.
- The global router's loss of M6 over the tiles has its cause: the
  router's transition-layer rule halves M6 over the tiles' full M5
  obstruction (`scripts/probes/grt_capacity.sh`); the flow keeps no M6
  and M7 reserve since 2efa803.
- Runs e11 to e17, toward release 1.1, are in
  [runs/top_e11_e15.rst](runs/top_e11_e15.rst) and
  [runs/top_e16.rst](runs/top_e16.rst).
- CI (`.ci/run`) passed from a fresh clone of 0f28f21 with an empty HOME
  (10 passed, 0 failed, about 27 minutes); the commits after it change
  only README.md and runs/.

## Targets and results

Each figure names its run (see [runs/runs.rst](runs/runs.rst)) and commit.
Run e20 is `make signoff` of commit eff33ad on run e18's build, restarted
at the engine's trim stage, after run e19 (97ef012) had restarted it at
the hold stage ([runs/top_e19_e20.rst](runs/top_e19_e20.rst)); its
floorplan, placement, tree and routes are e18's. Run e18 is `make
signoff` of commit 8bacfe5 from an empty build folder: tile t10 (RTL
3f691a2) rebuilt and signed off, then the engine built, signed off and
checked in the same command ([runs/top_e18.rst](runs/top_e18.rst)). Run
e10 (release 1.0) is RTL 788e835, e9's database (flow 1b66ae8) taken
through the fix, hold and trim stages of flow ccd6911; run t8 is RTL
788e835 with the flow and bench of 310b328. The State column judges run
e20 and names release 1.0's state where it differs; no clean build of
this commit has been run. Figures that rest on the SRAM's typical-only
Liberty view (engine timing through the SRAMs, the SRAMs' current) are
estimates.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, sustained workload | 512 MAC/cycle (384 accepted) | 512 MAC/cycle, 4 tile columns | bench `+test=workload` in the sign-off of t8, e10, e18 and e20 | met |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | t10, rebuilt and signed off in e18 ([runs/mxu_tile_signoff_e18.txt](runs/mxu_tile_signoff_e18.txt)) and signed off again in e20; t8 for release 1.0 | met |
| Tile setup at SS / hold at FF | >= 0 | +67.5 / +12.2 ps (sign-off) | t10 (e18) | met |
| Tile outline | die within the 60% outline | 59.40 um side, 52.7 um^2 under the goal | t10 (e18) | met |
| Tile static IR drop | 0.4% | VDD 0.095%, VSS 0.085% | t10 (e18, [runs/mxu_tile_signoff_e18.txt](runs/mxu_tile_signoff_e18.txt)) | met |
| Engine sign-off | SIGNOFF PASS | e20: SIGNOFF FAIL, 27 passed, `clocks` failed only on two pending rows whose items pass (removed since), `goals` open (die area) ([runs/serow_mxu_signoff_e20.txt](runs/serow_mxu_signoff_e20.txt)); e18: SIGNOFF FAIL on port skew and TT clock slew; release 1.0: SIGNOFF PASS, 29 checks (e10) | e20 | open (met in release 1.0) |
| Engine outline | <= 95,000 um^2 | 99,675 um^2 (290.682 x 342.900 um); 027d20f's floorplan alone 99,619 um^2; e10 88,710 um^2 | e18, e20 | open (met in release 1.0) |
| Channels between tiles | <= 12 um | 10.248 to 12.024 um (`make check-floorplan-top` fails on e20, which keeps e18's floorplan); 027d20f's floorplan stage alone 10.248 to 11.976 um, in no full run yet; e10 10.03 to 10.27 | e20 | open (met in release 1.0) |
| Engine setup at SS, func | >= 0 | +11.5 ps (requantizer) | sign-off of e20 | met |
| Engine hold | >= 0 | met at every corner in both modes, worst +1.9 ps at FF (output queue into `out_data`) | sign-off of e20 | met |
| Stage table, flat, at SS | every stage meets, spread < 120 ps | in +184.8, mul +49.0, tree +76.8, acc +96.8 ps; spread 47.9 ps; e10: mul -34.1, spread 235.8 | `make check-stages-top` on e20 | met (open in release 1.0) |
| Flat timing, tiles included | >= 0 | func: setup +11.5 ps at SS, hold +1.9 ps at FF; shift: hold +27.3 (SS) and +6.1 ps (FF); e10: setup -34.1, hold -0.7 | `make check-flat-timing` on e20 | met (open in release 1.0) |
| Clock insertion, engine pin to any flop | <= 590 ps | flat 587.0 ps at SS over 25,769 flops (FF 374.9); e18 590.6; e10 633.1 | `make check-flat-clock` on e20 | met (open in release 1.0) |
| Clock skew, tiles included | <= 100 ps | flat 94.0 ps at SS (FF 73.7); e18 117.1; e10 140.9 | `make check-flat-clock` on e20 | met (open in release 1.0) |
| Clock pin slew at TT | <= 60 ps | 29.4 ps, 0 of 8,683 pins over; e18 107.0 ps; e10 47.7 ps | sign-off of e20 | met |
| Port register skew | <= 50 ps from the mean | 38.2 ps at SS (TT 36.5, FF 37.3), 0 of 3,339 over; e18 58.2 ps; e10 48.9 ps | sign-off of e20 | met |
| Slew, capacitance, fan-out | within the kit's limits | 0 pins over at every corner (worst data slew 311.4 ps at SS against 320) | sign-off of e20 | met |
| Engine static IR drop | 1.6% per rail | VDD 1.32%, VSS 1.28% (the SRAMs' current is an estimate) | sign-off of e20 | met |
| Engine routing, DRC, LVS | clean | routing, DRC, LVS and parasitics pass; every routed stage of e19 and e20 ended with 0 router violations | sign-off of e20 | met |
| Register loads | <= 24 | pass: worst slack at QN after cloning +12.2 ps, +49.0 ps at D or QN on the final flat netlist | `make check-loads` on e20 | met |
| SLVT share over all levels | <= 28% | 2.69% of 312,189 cells (e20's final databases) | `make check-vt` | met |
| Scan enable and chains | every scan flop on scan_en and a chain | pass: 8,679 scan flops, scan_en through a tree, deepest 9 repeaters | `make check-floorplan-top` on e18's 3_place.odb | met |
| Scan shift, four-state simulation | pass | tile 2 chains and engine 20 chains shift with 0 errors; four-state passes | `make scan-shift-tile scan-shift-top four-state` on t10 and e20 | met |

The tile (t10) has 15,451 placed cells (no taps or fill), against the
plan's estimate of 24,000; the engine is therefore 312,189 cells flat in
run e20 (16 x 15,451 + 64,973), not 400,000. `COLUMNS` is at its
largest value of 4, and nothing was added or removed to reach a size.

Known weaknesses of release 1.0 beyond the sign-off items: the scan enable is a chain of
up to 132 repair buffers (e9) rather than a tree; the clock tree's balance
rests on placement estimates and BUFx2 delay pads, so it widens when routed
(skew 83.0 ps placed, 139.7 routed, 127.5 after the last stages in e10),
and the strip registers' pads are trimmed afterwards on extracted
parasitics; the sign-off margins of e10 are thin (slew 0.6 ps, port skew
1.1 ps, hold 3.9 ps); the tree stage left three split clock buffers with no
load, which the fix stage takes out rather than the tree stage itself;
the detailed router takes the strip segments round the crowded M6 and M7
over the west strip (up to three times their length), so the engine is
closed by resizing in place rather than rerouting; the tile's Liberty model
reads the broadcast into the far tile kinder than flat timing does (mul
-34.1 ps flat). The flow at this commit builds the scan enable as a tree
(546 buffers in three levels in run e12), writes the tile's views over a
transition grid, and puts a repeater in every channel of the broadcast;
the clock is still balanced on placement estimates.

## Release

**Release 1.0** is commit ecefb89, which adds its record (a `v1.0` tag was made in the working checkout only). It is
run e10 of the engine (RTL 788e835, e9's database through its ECO stage
with flow 1b66ae8, then the fix, hold and trim stages of flow ccd6911) and
run t8 of the tile (flow and bench of 310b328). `signoff run --release`
gave **SIGNOFF PASS** at both levels: `serow_mxu` 30 checks passed
([runs/serow_mxu_release_e10.txt](runs/serow_mxu_release_e10.txt)),
`mxu_tile` 28 passed ([runs/mxu_tile_release_t8.txt](runs/mxu_tile_release_t8.txt)).
CI (`.ci/run`) passed from a fresh clone of e5786f8 with an empty HOME
(10 passed, 0 failed), and again at 095174f, after the tag, whose trim stage
reports registers it leaves out instead of skipping them silently.

What stays open in the release, with its figure and reason (recorded in
runs/top_e10.rst; signoff/pending now lists the open items of the current
commit, under which the stage table, flat timing and the flat clock pass in run e20): the project's own flat checks of the engine, that is
the stage table (mul -34.1 ps, spread 235.8 ps against 120), flat clock
insertion and skew (633.1 and 140.9 ps at SS against 590 and 100) and
flat timing (setup -34.1 ps at SS, hold -0.7 ps at FF); sign-off, which
times the tiles through their Liberty views, finds those paths met. The
release runs read the databases built in the build folder; a release
from a clean checkout (`make signoff`, about five hours for the engine)
was not run. The first release attempts stopped on a full disk and on
memory (runs/top_e10.rst, section 9) and were run again one at a time.

## Tools

The project needs the installed `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD,
Verilator 5, Icarus Verilog 13, KLayout, Python 3 and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`. `scripts/install_tools.sh` installs the Debian
packages among them and fails when another is missing.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-test, tile unit test, sign-off lock, design, bench, coverage and mutants at both levels, tile flow through global placement with its floorplan check, early sign-off of both levels |
| `make tile` | tile from RTL to routed database, GDS, LEF and Liberty at SS, TT and FF |
| `make top` | engine from RTL to its views, with the tile views |
| `make signoff` | both levels from a clean checkout: the tile, then its `signoff` beside the engine's flow, the engine's `signoff` with the engine's scan shift beside it, then the project's other own checks |
| `make checks` | floorplan, Vt mix, register loads, stage table, scan inputs |
| `make handoff` | every hand-off view of both levels into build/handoff (GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC per mode) |
| `make check-flat-timing check-flat-clock` | flat timing in both modes at SS and FF, insertion and skew to every flop (after both sign-off runs) |
| `make check-tile-model` | the tile's Liberty views against its own netlist and parasitics at SS and FF, over the transitions the engine presents |
| `make scan-shift-tile scan-shift-top four-state` | scan shift through every chain, four-state simulation after reset |
| `CHECK_DB=build/serow_mxu/4_cts.odb openroad -exit scripts/checks/hold_classes.tcl` | the engine's hold buffers counted by class (port, broadcast, tile output, top to top, scan) for the run records |

A stage is rebuilt when the content of its inputs changes, not their dates.
`build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/`, `rtl/tile/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench, SRAM model |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, tile unit test, tests of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and make fragments |
| `scripts/` | the project's own checks and simulations; `scripts/probes/` holds probes for the run records, not checks |
| `signoff/`, `designs/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout pictures, `signoff.csv` |

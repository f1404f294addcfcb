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

<img src="runs/serow_mxu.png" width="320" alt="routed serow_mxu, metal layers M1 to M7">

*The routed engine (run e10, 268.9 x 329.9 um), M1 to M7: sixteen tiles, the
broadcast on M6 and M7 over the tiles, the channels, and the south band
with its four SRAMs. The tile alone is runs/mxu_tile.png (run t8); the latest pictures are
runs/mxu_tile_t10.png and runs/serow_mxu_e17_route.png (e17's route, not signed off).*

## Status

**Release 1.0 (commit ecefb89) is signed off at both levels. The work
toward release 1.1 is under way at this commit and is not signed off.**

Release 1.0, runs t8 and e10 (RTL 788e835):

- `mxu_tile` gave **SIGNOFF PASS** (27 checks) in run t8, flow and bench of
  commit 310b328 ([runs/mxu_tile_signoff_t8.txt](runs/mxu_tile_signoff_t8.txt)).
- `serow_mxu` gave **SIGNOFF PASS** (29 checks) in run e10: run e9's
  database up to its ECO stage (flow 1b66ae8), then the fix, hold ECO and
  port-register trim stages of flow ccd6911
  ([runs/serow_mxu_signoff_e10.txt](runs/serow_mxu_signoff_e10.txt),
  [runs/top_e10.rst](runs/top_e10.rst)). `signoff run --release` passed at
  both levels; see Release below.
- Sign-off figures of e10 within 2% of their limit, with their cause: worst
  slew 319.4 ps against 320 at SS (the strip-to-channel broadcast segments,
  which the detailed router took round the crowded M6 and M7 over the west
  strip); setup +10.4 ps and hold +3.9 ps, 1.0% and 0.4% of the period (the
  far-pair broadcast and a drain path closed by the ECO stages, run
  top_e10.rst). Port-register skew read 48.9 ps against 50 (2.2%), the
  header exponent registers on a late leaf, trimmed by a Vt swap.
- Open in release 1.0, the project's own flat checks on e10 (in
  [signoff/pending](signoff/pending)): stage table (mul -34.1 ps, spread
  235.8 ps), flat clock (633.1 and 140.9 ps at SS) and flat timing (setup
  -34.1 ps at SS, hold -0.7 ps at FF).

Since release 1.0:

- The tile's mul stage ends after each product's own compression (RTL
  freeze 3f691a2, [runs/tile_cut.rst](runs/tile_cut.rst)), with an operand
  budget of 400 ps. Routed run t10 (RTL 3f691a2, tile flow of 2c2d023): stage table mul +64.0, tree +76.8, acc
  +96.9 ps, spread 32.9 ps (`make check-stages-tile`, pass), setup +64.0 ps
  at SS and hold +9.3 ps at FF (flow's report), outline 59.40 um.
  `mxu_tile` gave **SIGNOFF PASS** (27 checks) on t10: setup +67.5 ps,
  hold +12.2 ps, die 52.7 um2 under its outline goal
  ([runs/mxu_tile_signoff_t10.txt](runs/mxu_tile_signoff_t10.txt),
  runs/signoff.csv).
- The tile's Liberty views are tables over the pins' transitions, and
  `make check-tile-model` passes on t10: within 1.9 ps of flat timing over
  the slews the engine presents ([runs/tile_model.rst](runs/tile_model.rst)).
- The engine flow has a repeater in every channel that a broadcast copy
  crosses, strip registers balanced before the flat mean, a scan-enable
  tree of at most 24 loads a stage, clock feed lines through the channels,
  a clock table and hold buffers by class in the run records. Runs e11 to
  e15 are in [runs/top_e11_e15.rst](runs/top_e11_e15.rst). Run e15 (flow
  f6a6ec9, tile t10, 10 um channels) was routed with 0 router violations,
  but its first broadcast segments (strip to channel 1) were routed up to
  270 um long for about 72 and reached 621 ps of slew at SS against 320,
  so it could not pass sign-off; it was stopped in its fix stage.
- Run e16 is `make signoff` of commit e04bd38 in a fresh clone, with
  channels of 12 um between tile columns (the plan's most) and a 14 um
  west strip ([runs/top_e16.rst](runs/top_e16.rst)). The tile rebuilt to
  t10 byte for byte and gave **SIGNOFF PASS** (27 checks) again. The
  engine (290.682 x 342.900 um) was routed with 0 violations: setup
  -36.3 ps at the route, +0.1 ps after the ECO stage and -21.4 ps after
  the fix stage's route (requantizer fan-out copies), with 24 slew misses
  left at SS after it (worst 487.5 ps, a channel 1 repeater), so e16 cannot pass
  sign-off either. `make signoff` was stopped in the hold stage's second
  route (a pin without access point had cleared a scan-enable branch),
  after 4 hours 55 minutes, so e16 has no engine sign-off and no own
  checks; the machine went to e17's detailed route.
- The cause of the detours, found on e16: the global router takes 55% of
  M6 over each tile (the tiles' abstract blocks only M1 to M5) and, with
  a 10% reserve, sees 3 M6 tracks a gcell there, so it sends about seven
  of eight first segments through the channel rows on M2 and M4. Commit
  2efa803 keeps no reserve on M6 and M7. Run e17, that flow's global
  route on e16's tree stage, reads overflow 0 (e16: 30), 1,083 of 2,048
  first segments over the tiles on M6 (e16: about 280), setup -1.6 ps and
  hold -19.8 ps after repair (e16: -52.4 and -35.0), clock 577.9 and
  98.1 ps (flow's table). e17's detailed route (0 violations) reads 10
  slew misses, worst 337 ps (e16: 63, worst 521 ps), setup -30.3 ps in
  the requantizer and output queue, hold -19.5 ps, clock 605.9 and
  128.7 ps ([runs/serow_mxu_e17_route.png](runs/serow_mxu_e17_route.png));
  its ECO stage was started last and had not finished at this commit;
  its fix and hold stages and sign-off were not run.
- No engine with tile t10 has been signed off. The next step is a clean
  `make signoff` of the current commit.
- CI (`.ci/run`) passed from a fresh clone of e33ba51 with an empty HOME
  (10 passed, 0 failed, about 25 minutes), and earlier at 76f86b8,
  492a545 and cf00e65. The commits after e33ba51 change only README.md
  and runs/.
- Open, with figures in [signoff/pending](signoff/pending): the engine's
  die area, 99,675 um2 against 95,000 (the 59.40 um tile alone leaves
  277 um of width at the engine's height); flat clock, flat timing and
  the stage table (e10's and e15's figures); the port hold buffers
  (6,111 at e16's tree stage, traced to the strips' clock at FF); the tile
  views' output hold, up to 7.8 ps optimistic.

## Targets and results

Each figure names its run (see [runs/runs.rst](runs/runs.rst)) and commit:
run t8 is RTL 788e835 with the flow and bench of 310b328; run e8 is RTL
788e835, placement and clock tree of run e7 (flow 12899be), global route,
route and ECO of flow ee85aa6; run e8b is e8's route with the ECO stage of
369d7a3, checked by `signoff run --only routing,lvs,parasitics,slack`; run
e9 is RTL 788e835 with flow 1b66ae8, rebuilt from the power grid on; run
e10 is e9's ECO database taken through the fix, hold and trim stages of
flow ccd6911, signed off by `signoff run signoff/serow_mxu.toml -j 8
--record`. Figures
that rest on the SRAM's typical-only
Liberty view (engine timing through the SRAMs, the SRAMs' current) are
estimates.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, sustained workload | 512 MAC/cycle (384 accepted) | 512 MAC/cycle, 4 tile columns | bench `+test=workload` in the sign-off of t8 and e10 | met |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | t8 | met |
| Tile setup at SS / hold at FF | >= 0 | +68.5 / +13.9 ps (sign-off) | t8 | met |
| Tile outline | die within the 60% outline | 56.16 um side, 154.7 um^2 under the goal | t8 | met |
| Tile static IR drop | 0.4% | VDD 0.087%, VSS 0.075% | t8 | met |
| Engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (e9: FAIL on setup -2.6 ps and 17 slew pins) | e10 | met |
| Engine outline | <= 95,000 um^2 | 88,710 um^2 (268.866 x 329.940 um) | e10 | met |
| Channels between tiles | <= 12 um | 10.03 to 10.27 um | e9 and e10, one placement (`make check-floorplan-top`) | met |
| Engine setup at SS, func | >= 0 | +10.4 ps (strip register into tile (0, 3)); e9 -2.6 ps | sign-off of e10 | met |
| Engine hold | >= 0 | met at every corner in both modes (worst +3.9 ps at FF, func) | sign-off of e10 | met |
| Stage table, flat, at SS | every stage meets, spread < 120 ps | in +93.8, mul -34.1, tree +201.8, acc +101.9 ps; spread 235.8 ps | `make check-stages-top` on e10 ([runs/serow_mxu_stages.txt](runs/serow_mxu_stages.txt)) | open |
| Flat timing, tiles included | >= 0 | func: setup -34.1 ps at SS, hold -0.7 ps at FF; shift passes | `make check-flat-timing` on e10 | open |
| Clock insertion, engine pin to any flop | <= 590 ps | 585.0 ps at SS (flow's report); flat 633.1 ps over 19,817 flops (`make check-flat-clock`) | e10 | open |
| Clock skew, tiles included | <= 100 ps | 127.5 ps at SS (flow's report); flat 140.9 ps | e10 | open |
| Clock pin slew at TT | <= 60 ps | 47.7 ps (0 of 8,683 pins over) | sign-off of e10 | met |
| Port register skew | <= 50 ps from the mean | 48.9 ps at SS (0 of 3,340 over) | sign-off of e10 | met |
| Slew, capacitance, fan-out | within the kit's limits | 0 pins over at every corner; worst slew 319.4 ps at SS against 320 | sign-off of e10 | met |
| Engine static IR drop | 1.6% per rail | VDD 1.10%, VSS 1.33% (the SRAMs' current is an estimate) | sign-off of e10 | met |
| Engine routing, DRC, LVS | clean | routing, DRC, LVS and parasitics pass; the fix and hold stages' routes ended with 0 router violations | sign-off of e10 | met |
| Register loads | <= 24 | pass: 1,536 copies and 1,652 input registers at 24 at most | `make check-loads` on e10 ([runs/serow_mxu_clones.txt](runs/serow_mxu_clones.txt)) | met |
| SLVT share over all levels | <= 28% | 10.43% of 302,612 cells (t8 and e10's 6_final.odb) | `make check-vt` (reads the final databases) | met |
| Scan enable, floorplan, chains | every scan flop on scan_en and a chain | pass; scan_en reaches the top's 8,679 scan flops through repeater chains up to 132 deep (e8: 8,555 and 144) | `make check-floorplan-top` on the 3_place.odb of e9 and e10 (one placement) | met (chain depth listed as a weakness) |
| Scan shift, four-state simulation | pass | tile 2 chains, engine 20 chains shift; four-state passes | `make scan-shift-tile scan-shift-top four-state` on t8 and e10 | met |

The tile has 13,095 cells after synthesis and 14,699 placed (no taps or
fill), against the plan's estimate of 24,000; the engine is therefore
302,612 cells flat in run e10 (16 x 14,699 + 67,428), not 400,000. `COLUMNS` is at its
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

What stays open in the release, with its figure and reason (also in
signoff/pending): the project's own flat checks of the engine, that is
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
| `make signoff` | both levels from a clean checkout: the tile, then its `signoff` beside the engine's flow, the engine's `signoff`, then the project's own checks |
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
| `scripts/` | the project's own checks and simulations |
| `signoff/`, `designs/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout pictures, `signoff.csv` |

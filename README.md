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

<img src="runs/serow_mxu_e22.png" width="320" alt="routed serow_mxu of run e22, every layer">

*The engine of run e22 (290.520 x 342.900 um; SIGNOFF FAIL, not signed
off), every layer: sixteen tiles with the broadcast over them, the
channels, and the south band with its four SRAMs. Run e21's engine is
runs/serow_mxu_e21.png, release 1.0's (run e10) runs/serow_mxu.png; the
tile is runs/mxu_tile_t10.png.*

## Status

**Release 1.0 (commit ecefb89) is still the signed-off release. The
engine's RTL changed after run e21** (commit 517d834): the acknowledge of
the configuration handshake follows the request through a compute reset,
stochastic rounding uses the exact dropped fraction for total shifts
above 32 bits, and the ring reset reaches the update decision only
through registers (interface 7, 9 and 10). The engine's Liberty views now
carry the 5% OCV, count no output load twice and keep the scan arcs
(c3f4110, runs/top_model.rst). The tile's RTL is unchanged.

**Run e22** ([runs/top_e22.rst](runs/top_e22.rst)) is one `make
signoff` from an empty build folder, started at 517d834 (the RTL above
and e21's flow scripts), that ran to its end without a stop. The tree
moved on while it ran: the engine's sign-off read the bench and model of
0258575, and its view stage ran c3f4110's recipe. The tile gives
**SIGNOFF PASS** (27 checks) in a second `make signoff-tile` with that
bench; the first, in `make signoff`, failed on the old bench. The engine gives **SIGNOFF FAIL**, not
signed off: 25 checks pass, and three fail, namely 16 pins over the
320 ps slew limit at SS (worst 325.1 ps), hold at FF -1.3 ps at 3
endpoints (`out_data[112]_reg/D`) and port-register skew 59.7 ps against
50 at SS (`act_hdr_valid_q_reg`), besides the die-area goal in
signoff/pending ([runs/serow_mxu_signoff_e22.txt](runs/serow_mxu_signoff_e22.txt)).
The misses need an ECO stage on the final database that was not made in
this run; each stands in signoff/pending with its figure, so a sign-off
of the same database would now read OPEN, which is still not signed off.
The flat hold miss at FF has its own pending row (`flat_timing`). Until then e21's
engine figures below are of the RTL before 517d834, and the current
engine is not closed.

CI (`.ci/run`) passed from a fresh clone of 2072a99 with an empty HOME:
10 passed, 0 failed, in about 18 minutes.

The items below are run e21's, of the RTL before 517d834.

- Run e21 ([runs/top_e21.rst](runs/top_e21.rst)) is `make signoff` of
  50aa116 from an empty build folder. Make built stages again three
  times after the commit that fixed one, each time from the changed stage
  on: the fix stage (0dd3df6, its setup repair stopped on RSZ-0074 while
  rebuffering) and the trim stage twice (bc178ef, a strip driver left at
  366.9 ps against the 320 ps slew limit; 05753d9, a setup miss of -66.4
  ps in the shift mode on the reset bypass from `rst_n`, found by the
  release run). So every stage comes from committed files by make, but
  not from one uninterrupted `make signoff`.
- `mxu_tile` (t10, RTL 3f691a2): **SIGNOFF PASS** (27 checks) and
  `signoff run --release` **SIGNOFF PASS** (28 checks) in e21; setup
  +67.5 ps, hold +12.2 ps
  ([runs/mxu_tile_release_t10.txt](runs/mxu_tile_release_t10.txt)).
- `serow_mxu` (e21, flow 05753d9): **SIGNOFF OPEN**, 28 checks passed,
  `goals` open on the die area (99,619 um2 against 95,000, pending):
  setup +12.7 ps, hold +4.4 ps at FF, port-register skew 49.0 ps against
  50, TT clock-pin slew 34.6 ps, data slew 309.2 ps against 320, IR drop
  1.32% / 1.27%, routing, DRC, LVS, equivalence, bench, coverage,
  mutants and gate-level simulation pass
  ([runs/serow_mxu_signoff_e21.txt](runs/serow_mxu_signoff_e21.txt)).
- Own checks of e21: the stage table (mul +52.3 ps, spread 44.6 ps),
  flat timing in both modes at SS and FF (func setup +12.7 ps, hold +4.4
  ps at FF), loads and the clone list, Vt mix (2.70%), floorplan and
  channels (10.248 to 11.976 um), tile model, scan shift through every
  chain of both levels and the four-state simulation pass. The flat
  clock fails at SS: insertion 594.3 ps against 590 (skew 96.2 ps
  passes), at the sequencer's flops, which the detailed route made 28 ps
  later than the global route's estimate; it is listed in
  signoff/pending.
- Thin margins of e21 (within 2% to 5% of a limit): port-register skew
  49.0 ps against 50 (2% under, `act_hdr_valid_q_reg` on a far split
  buffer that the trim stage already swapped to SLVT), data slew 309.2 ps
  against 320 (3.4% under, a strip segment's repeater input), hold +4.4
  ps at FF (configuration ring into its shadow register).
- The run e21 record gives the clock arrivals at placement, global
  route, detailed route and the final database
  ([runs/serow_mxu_clock_e21.txt](runs/serow_mxu_clock_e21.txt)) and the
  hold buffers by class (port 6,762 and scan 5,863 on the final database,
  not fixed at their cause).
- Not done for release 1.1: a release run of e21's final database and
  one uninterrupted `make signoff`.
- Runs e11 to e20 toward release 1.1 are in
  [runs/top_e11_e15.rst](runs/top_e11_e15.rst),
  [runs/top_e16.rst](runs/top_e16.rst),
  [runs/top_e18.rst](runs/top_e18.rst) and
  [runs/top_e19_e20.rst](runs/top_e19_e20.rst).

## Targets and results

Run e22 is the only engine run of the current RTL (517d834). Its
sign-off of the final database reads setup +3.2 ps at SS (requantizer
stage 2; shift mode +106.6 ps), hold -1.3 ps at FF at 3 endpoints, 16
pins over the 320 ps slew limit (worst 325.1 ps, one compute-reset clone
net), port-register skew 59.7 ps at SS against 50, and the die 99,619
um^2 (the same floorplan); so the engine rows
below are open at the current RTL whatever they say of e21. Of the own
checks on e22, the flat clock fails at SS (insertion 603.1 ps, skew
128.8 ps) and flat timing fails hold at FF by the sign-off's 1.3 ps;
the stage table (mul +29.4 ps, spread 67.4 ps), loads, Vt mix (2.68%),
floorplan, scan shift, four-state and the tile model pass. The engine's
views pass `make check-top-model` on e22 (largest difference 2.4 ps at
SS), and `make check-reset-paths` passes on its netlists
([runs/top_e22.rst](runs/top_e22.rst), [runs/top_model.rst](runs/top_model.rst)).

Each figure names its run (see [runs/runs.rst](runs/runs.rst)) and commit.
Run e21 is `make signoff` of 50aa116 from an empty build folder, with the
fix stage built again at 0dd3df6 and the trim stage at bc178ef and
05753d9 (the engine's final database is flow 05753d9, RTL 3f691a2; tile
t10 rebuilt in the same folder) ([runs/top_e21.rst](runs/top_e21.rst)).
Run e10 (release 1.0) is RTL 788e835, e9's database (flow 1b66ae8) taken
through the fix, hold and trim stages of flow ccd6911; run t8 is RTL
788e835 with the flow and bench of 310b328. The State column judges run
e21 and names release 1.0's state where it differs. Figures that rest on
the SRAM's typical-only Liberty view (engine timing through the SRAMs,
the SRAMs' current) are estimates.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, sustained workload | 512 MAC/cycle (384 accepted) | 512 MAC/cycle, 4 tile columns | bench `+test=workload` in the sign-off of t8, e10 and e21 | met |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; release run SIGNOFF PASS, 28 checks ([runs/mxu_tile_release_t10.txt](runs/mxu_tile_release_t10.txt)); t8 for release 1.0 | t10 in e21 | met |
| Tile setup at SS / hold at FF | >= 0 | +67.5 / +12.2 ps (sign-off) | t10 in e21 | met |
| Tile outline | die within the 60% outline | 59.40 um side, 52.7 um^2 under the goal | t10 in e21 | met |
| Tile static IR drop | 0.4% | VDD 0.095%, VSS 0.085% | t10 (e18, [runs/mxu_tile_signoff_e18.txt](runs/mxu_tile_signoff_e18.txt)) | met |
| Engine sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 passed, `goals` open on the die area (pending) ([runs/serow_mxu_signoff_e21.txt](runs/serow_mxu_signoff_e21.txt)); release 1.0: SIGNOFF PASS (e10) | e21 | open (met in release 1.0) |
| Engine outline | <= 95,000 um^2 | 99,619 um^2 (290.520 x 342.900 um); e10 88,710 um^2 with the earlier tile | e21 | open (met in release 1.0) |
| Channels between tiles | <= 12 um | 10.248 to 11.976 um | `make check-floorplan-top` on e21 | met |
| Engine setup at SS, func | >= 0 | +12.7 ps (requantizer into the output queue) | sign-off of e21 | met |
| Engine hold | >= 0 | met at every corner in both modes, worst +4.4 ps at FF (configuration ring into its shadow register) | sign-off of e21 | met |
| Stage table, flat, at SS | every stage meets, spread < 120 ps | in +174.7, mul +52.3, tree +76.8, acc +96.8 ps; spread 44.6 ps; e10: mul -34.1, spread 235.8 | `make check-stages-top` on e21 | met (open in release 1.0) |
| Flat timing, tiles included | >= 0 | func: setup +12.7 ps at SS, hold +4.4 ps at FF; shift: setup +55.9 ps at SS, hold +22.9 (SS) and +7.0 ps (FF); e10: setup -34.1, hold -0.7 | `make check-flat-timing` on e21 | met (open in release 1.0) |
| Clock insertion, engine pin to any flop | <= 590 ps | flat 594.3 ps at SS over 25,769 flops (FF 378.5); e20 587.0; e10 633.1 | `make check-flat-clock` on e21 | open (pending) |
| Clock skew, tiles included | <= 100 ps | flat 96.2 ps at SS (FF 79.4); e10 140.9 | `make check-flat-clock` on e21 | met (open in release 1.0) |
| Clock pin slew at TT | <= 60 ps | 34.6 ps, 0 of 8,683 pins over | sign-off of e21 | met |
| Port register skew | <= 50 ps from the mean | 49.0 ps at SS (TT 46.3, FF 47.1), 0 of 3,340 over | sign-off of e21 | met |
| Slew, capacitance, fan-out | within the kit's limits | 0 pins over at every corner (worst data slew 309.2 ps at SS against 320) | sign-off of e21 | met |
| Engine static IR drop | 1.6% per rail | VDD 1.32%, VSS 1.27% (the SRAMs' current is an estimate) | sign-off of e21 | met |
| Engine routing, DRC, LVS | clean | routing, DRC, LVS and parasitics pass; every routed stage of e21 but the ECO stage ended with 0 router violations (the ECO stage's 195 were cleared by the fix stage's route) | sign-off of e21 | met |
| Register loads | <= 24 | pass: 24 at most; worst slack at D or QN on the final flat netlist +50.8 ps | `make check-loads` on e21 | met |
| SLVT share over all levels | <= 28% | 2.70% (e21's final databases) | `make check-vt` on e21 | met |
| Scan enable and chains | every scan flop on scan_en and a chain | pass: 8,679 scan flops, each on scan_en and a chain; scan_en through a tree, deepest 10 repeaters | `make check-floorplan-top` on e21 | met |
| Scan shift, four-state simulation | pass | tile 2 chains and engine 20 chains shift with 0 errors; four-state passes | `make scan-shift-tile scan-shift-top four-state` on e21 | met |

The tile (t10) has 15,451 placed cells (no taps or fill), against the
plan's estimate of 24,000; the engine is therefore about 312,000 cells
flat (16 x 15,451 and the top's cells; 312,189 in run e20), not 400,000. `COLUMNS` is at its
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

**Release 1.1 is not made.** Run e21 (flow 05753d9) passes every
sign-off check of both levels but the engine's die-area goal, and every
own check but the flat clock's insertion (594.3 ps against 590); the
tile's release run passed, and no release run of the engine's final
database was made ([runs/top_e21.rst](runs/top_e21.rst), section 8).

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
commit, the die-area goal and the flat clock's insertion in run e21): the project's own flat checks of the engine, that is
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
| `make checks` | floorplan, Vt mix, register loads, stage table, scan inputs, asynchronous reset paths |
| `make handoff` | every hand-off view of both levels into build/handoff (GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC per mode) |
| `make check-flat-timing check-flat-clock` | flat timing in both modes at SS and FF, insertion and skew to every flop (after both sign-off runs) |
| `make check-tile-model` | the tile's Liberty views against its own netlist and parasitics at SS and FF, over the transitions the engine presents |
| `make check-top-model` | the engine's Liberty views against flat timing of the same database at SS and FF |
| `make scan-shift-tile scan-shift-top four-state` | scan shift through every chain, four-state simulation after reset |
| `CHECK_DB=build/serow_mxu/4_cts.odb openroad -exit scripts/checks/hold_classes.tcl` | the engine's hold buffers counted by class (port, broadcast, tile output, top to top, scan) for the run records |
| `python3 scripts/clock_table.py RUN OUT` | the engine's clock arrivals at placement, global route, detailed route and the final database, from the flow's clock reports, for the run records |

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

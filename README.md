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

<img src="runs/serow_mxu_e23.png" width="320" alt="routed serow_mxu of run e23, every layer">

*The engine of run e23 (290.520 x 342.900 um; SIGNOFF OPEN: every check
passes and the die-area goal is open, so it is not signed off), every
layer: sixteen tiles with the broadcast over them, the channels, and the
south band with its four SRAMs. Release 1.0's engine (run e10) is
runs/serow_mxu.png; the tile is runs/mxu_tile_t10.png.*

## Status

**Release 1.0 (commit ecefb89) is still the signed-off release.** The
engine's RTL changed after it (commit 517d834): the acknowledge of the
configuration handshake follows the request through a compute reset,
stochastic rounding uses the exact dropped fraction for total shifts
above 32 bits, and the ring reset reaches the update decision only
through registers (interface 7, 9 and 10). The engine's Liberty views
carry the 5% OCV, count no output load twice and keep the scan arcs
(c3f4110, runs/top_model.rst). The tile's RTL is unchanged.

**Run e23** ([runs/top_e23.rst](runs/top_e23.rst)) is the engine of the
current RTL: run e22's database (one `make signoff` of 517d834 from an
empty build folder, [runs/top_e22.rst](runs/top_e22.rst)) from its hold
stage through a changed trim stage and a new sign stage (flow 65080b6),
then the finish, the views and the sign-off.

Closed in e23:

- The engine's sign-off gives **SIGNOFF OPEN**, 28 checks passed and
  `goals` open on the die area alone (signoff/pending)
  ([runs/serow_mxu_signoff_e23.txt](runs/serow_mxu_signoff_e23.txt)).
  That is not signed off: only SIGNOFF PASS is.
- e22's three sign-off misses pass: slew worst 299.4 ps at SS (e22: 16
  pins up to 325.1 ps against 320), hold +4.0 ps at FF (e22: -1.3 ps),
  port-register skew 44.3 ps at SS (e22: 59.7 ps against 50).
- Every own check passes, the flat clock among them for the first time
  since run e20: insertion 586.3 ps and skew 91.4 ps at SS (e22: 603.1
  and 128.8 ps against 590 and 100); flat hold +5.1 ps at FF.
- The tile (t10) is signed off: **SIGNOFF PASS**, 27 checks, in e22.

Open:

- The engine's die area, 99,619 um^2 against 95,000 (4.9% over, the same
  floorplan since run e21; signoff/pending gives the attempts). The
  release run of e23 (`signoff run --release`) gives **SIGNOFF FAIL**, 28
  passed, on the die area (a release takes nothing as pending) and on
  the recorded figures, which are still release 1.0's
  ([runs/serow_mxu_release_e23.txt](runs/serow_mxu_release_e23.txt));
  release 1.1 is not made.
- Thin margins: engine setup +3.2 ps at SS (requantizer stage 2; flat
  +1.5 ps), hold +4.0 ps at FF (an `act_data` input into its strip
  register), port-register skew 44.3 ps against 50.
- The flow's stages up to the hold stage read the extracted parasitics
  once in a session with two corners, which reads hold at FF about 6 ps
  kinder than sign-off does (runs/top_e23.rst, section 1); only the trim
  and sign stages read them once for each corner. Moving that reading
  into `flow/top/session.tcl` rebuilds the engine from its floorplan,
  which was not run.
- The trim stage's clock moves are read by its hold round without the
  moved nets' wires; the sign stage repairs what that leaves (seven hold
  misses at FF in e23).
- The ECO and fix stages' routes restart from about 19,000 violations
  after DRT-1231 (an hour each in e22).

CI (`.ci/run`) passed from a fresh clone of 747bb90 (the flow and
pending list of e23) with an empty HOME: 10 passed, 0 failed, in about
20 minutes.

## Targets and results

Each figure names its run (see [runs/runs.rst](runs/runs.rst)) and commit.
Run e23 is the engine of the current RTL (517d834): run e22's database
(`make signoff` of 517d834 from an empty build folder, flow scripts of
05753d9) from its hold stage through the trim stage of be942f1 and the
sign stage of 65080b6 ([runs/top_e23.rst](runs/top_e23.rst)). The tile
is t10 (RTL 3f691a2), rebuilt and signed off in e22 with the bench of
0258575. Run e10 (release 1.0) is RTL 788e835, e9's database (flow
1b66ae8) taken through the fix, hold and trim stages of flow ccd6911; run
t8 is RTL 788e835 with the flow and bench of 310b328. The State column
judges run e23 and names release 1.0's state where it differs. Figures
that rest on the SRAM's typical-only Liberty view (engine timing through
the SRAMs, the SRAMs' current) are estimates.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, sustained workload | 512 MAC/cycle (384 accepted) | 512 MAC/cycle, 4 tile columns | bench `+test=workload` in the sign-off of t8, e10, e21 and e23 | met |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks ([runs/mxu_tile_signoff_e22.txt](runs/mxu_tile_signoff_e22.txt)); release run SIGNOFF PASS, 28 checks in e21 ([runs/mxu_tile_release_t10.txt](runs/mxu_tile_release_t10.txt)); t8 for release 1.0 | t10 in e22 | met |
| Tile setup at SS / hold at FF | >= 0 | +67.5 / +12.2 ps (sign-off) | t10 in e22 | met |
| Tile outline | die within the 60% outline | 59.40 um side, 52.7 um^2 under the goal | t10 | met |
| Tile static IR drop | 0.4% | VDD 0.095%, VSS 0.085% | t10 (e18, [runs/mxu_tile_signoff_e18.txt](runs/mxu_tile_signoff_e18.txt)) | met |
| Engine sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 passed, `goals` open on the die area (pending) ([runs/serow_mxu_signoff_e23.txt](runs/serow_mxu_signoff_e23.txt)); release 1.0: SIGNOFF PASS (e10) | e23 | open (met in release 1.0) |
| Engine outline | <= 95,000 um^2 | 99,619 um^2 (290.520 x 342.900 um); e10 88,710 um^2 with the earlier tile | e23 | open (met in release 1.0) |
| Channels between tiles | <= 12 um | 10.248 to 11.976 um | `make check-floorplan-top` on e23 | met |
| Engine setup at SS, func | >= 0 | +3.2 ps (requantizer stage 2, `r0_shift_upper[5]_reg_fanout_7` to `r1_magnitude_or[23]_reg`); shift +108.9 ps | sign-off of e23 | met |
| Engine hold | >= 0 | met at every corner in both modes, worst +4.0 ps at FF (`act_data[398]` into its strip register); +5.5 TT, +5.8 SS | sign-off of e23 | met |
| Stage table, flat, at SS | every stage meets, spread < 120 ps | in +193.4, mul +29.5, tree +76.8, acc +96.8 ps; spread 67.3 ps; e10: mul -34.1, spread 235.8 | `make check-stages-top` on e23 | met (open in release 1.0) |
| Flat timing, tiles included | >= 0 | func: setup +1.5 ps at SS, hold +5.8 ps (SS) and +5.1 ps (FF); shift: setup +98.6 ps at SS, hold +27.0 (SS) and +5.4 ps (FF); e10: setup -34.1, hold -0.7 | `make check-flat-timing` on e23 | met (open in release 1.0) |
| Clock insertion, engine pin to any flop | <= 590 ps | flat 586.3 ps at SS over 25,874 flops (FF 367.7); e22 603.1; e10 633.1 | `make check-flat-clock` on e23 | met (open in release 1.0) |
| Clock skew, tiles included | <= 100 ps | flat 91.4 ps at SS (FF 72.8); e22 128.8; e10 140.9 | `make check-flat-clock` on e23 | met (open in release 1.0) |
| Clock pin slew at TT | <= 60 ps | 38.5 ps, 0 of 8,788 pins over | sign-off of e23 | met |
| Port register skew | <= 50 ps from the mean | 44.3 ps at SS (TT 40.8, FF 40.6), 0 of 3,338 over | sign-off of e23 | met |
| Slew, capacitance, fan-out | within the kit's limits | 0 pins over at every corner (worst data slew 299.4 ps at SS against 320) | sign-off of e23 | met |
| Engine static IR drop | 1.6% per rail | VDD 1.32%, VSS 1.27% (the SRAMs' current is an estimate) | sign-off of e23 | met |
| Engine routing, DRC, LVS | clean | routing, DRC, LVS and parasitics pass; the trim and sign stages' routes ended with 0 router violations | sign-off of e23 | met |
| Register loads | <= 24 | pass: 24 at most; worst slack at D or QN of a cloned register on the final flat netlist +29.5 ps | `make check-loads` on e23 | met |
| SLVT share over all levels | <= 28% | 2.68% (e23's final databases) | `make check-vt` on e23 | met |
| Scan enable and chains | every scan flop on scan_en and a chain | pass: 8,784 scan flops, each on scan_en and a chain; scan_en through a tree, deepest 9 repeaters | `make check-floorplan-top` on e23 | met |
| Scan shift, four-state simulation | pass | tile 2 chains and engine 20 chains shift with 0 errors; four-state passes | `make scan-shift-tile scan-shift-top four-state` on e23 | met |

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

**Release 1.1 is not made.** Run e23 (RTL 517d834, flow 65080b6) passes
every sign-off check of both levels and every own check, but the
engine's die-area goal is open (99,619 um^2 against 95,000). Its release
run gave SIGNOFF FAIL on that goal and on the recorded figures (release
1.0's in runs/signoff.csv), with every other release bar passed
([runs/top_e23.rst](runs/top_e23.rst), section 8). The tile's release
run passed in e21 (t10, the same tile).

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
runs/top_e10.rst; signoff/pending now lists the open item of the current
commit, the die-area goal of run e23): the project's own flat checks of the engine, that is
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

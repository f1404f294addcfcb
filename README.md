# Serow-MXU

Serow-MXU is a block-floating-point requantizing matrix engine for a cloud
inference accelerator, hardened in ASAP7 at 1.0 GHz. Operands are blocks of
16 signed INT8 mantissas with a shared E8M0 exponent. Each cycle the engine
takes eight activation blocks and four weight blocks and performs 512
multiply-accumulates in sixteen copies of one hardened tile (`mxu_tile`, two
output rows of one column each) under the top level `serow_mxu`. The top
holds the input registers and their per-tile clones, the pass sequencer, the
drain into four 256 x 64 SRAMs, the requantizer with nearest-even and
stochastic rounding, the credit-based output queue and the configuration
ring. The specification is in [doc/specification.rst](doc/specification.rst)
and the port-level behaviour in [doc/interface.rst](doc/interface.rst).

<img src="runs/mxu_tile.png" width="240" alt="routed mxu_tile, metal layers M1 to M5">

*The routed tile (run t5, 57.24 um square), metal only.*

## Status

**Not signed off.** The tile (`mxu_tile`) is signed off: `signoff run
signoff/mxu_tile.toml` gave SIGNOFF PASS on run t5 (design e2cb977, bench
0370e9e), and again on run t6, the tile rebuilt by make in a fresh clone
(commit e780856). The engine (`serow_mxu`) was rebuilt in the same clone
as run e6 and is being routed; its placement meets timing (+10.8 ps), its
clock tree meets insertion (589.1 ps) and skew (99.5 ps) on placement
parasitics, and global routing ends with 97 overflows. On global-route
parasitics setup misses by 268 ps (the activation broadcast and the
enables of its clock gates), hold by 84 ps, and insertion and skew read
614.1 and 113.6 ps. Every open item is listed in
[signoff/pending](signoff/pending).

The RTL is frozen at commit c1650d4: the bench covers at least 90% of its
lines and branches (signoff coverage at both levels), and a later RTL change
needs a reason from a report, a review finding or a failing test.

## Targets and results

Each figure names the run (see [runs/runs.rst](runs/runs.rst)) and the
commit of the design it was measured on.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput, sustained workload | 512 MAC/cycle (384 accepted) | 512 MAC/cycle, 4 tile columns | bench `+test=workload` in the sign-off of t6 | met |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | t6 (fresh clone, e780856); t5, e2cb977 | met |
| Tile setup at SS, 1.0 GHz, 5% OCV | >= 0 | +65.4 ps | sign-off of t6 | met |
| Tile hold at FF | >= 0 | +13.5 ps | sign-off of t6 | met |
| Tile utilization | 60% | 60.2% | t5, e2cb977 | met |
| Stage spread at SS (tile stages) | every stage meets, spread < 120 ps | mul 62.1, tree 116.7, acc 176.8 ps, spread 114.7 ps | `make check-stages-tile` on t5, e2cb977 | met for the tile stages |
| Tile static IR drop | 0.4% | 0.07% | sign-off of t5, e2cb977 | met |
| Tile DRC and LVS | clean | 0 markers beyond the stock ones, LVS clean | sign-off of t5 and t6 | met |
| Engine setup at SS | >= 0 | +10.8 ps at placement, -22.4 ps after the clock tree, -267.8 ps on global-route parasitics | e6 | open |
| Clock insertion, engine pin to any flop | <= 590 ps | 589.1 ps on placement parasitics, 614.1 ps on global-route parasitics (flow's arrival report) | e6 | open |
| Clock skew, tiles included | <= 100 ps | 99.5 ps on placement parasitics, 113.6 ps on global-route parasitics | e6 | open |
| SLVT share over all levels | <= 28% | 3.49% (tile t5 and engine placement e2) | `make check-vt`, e2cb977 | met at placement |
| Channels between tiles | <= 12 um | 10.04 to 10.28 um | `make check-floorplan-top` on e2 | met |
| Register loads | <= 24 | every register split to 24 or fewer by the place stage (58 split on e6) | e6 | to be measured on the routed engine |
| Engine routing | no overflow, no violations | global route 97 overflows | e6 | open |
| Engine IR drop, DRC, LVS, flat timing, sign-off | see limits | not yet run on e6 | -- | open |

The tile has 14,063 cells after synthesis and 15,187 placed (no taps or
fill), against the plan's estimate of 24,000; the engine is therefore about
16 x 15,200 + 34,700 cells, not 400,000. `COLUMNS` is at its largest value
of 4, and nothing was added or removed to reach a size. Figures that rest
on the SRAM's typical-only Liberty view (engine timing through the SRAMs)
are estimates.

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
| `make signoff` | both levels from a clean checkout, `signoff` on each, then the project's own checks |
| `make checks` | floorplan, Vt mix, register loads, stage table, scan inputs |
| `make check-flat-timing check-flat-clock` | flat timing in both modes at SS and FF, insertion and skew to every flop (after both sign-off runs) |
| `make scan-shift-tile scan-shift-top four-state` | scan shift through every chain, four-state simulation after reset |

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

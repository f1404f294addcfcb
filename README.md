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

<img src="runs/serow_mxu.png" width="320" alt="routed serow_mxu, metal layers M1 to M7">

*The routed engine (run e6, 273 x 334 um), M1 to M7: sixteen tiles, the channels, and the south band with its four SRAMs. The tile alone is runs/mxu_tile.png.*

## Status

**Not signed off.** Both levels were rebuilt by `make signoff` in a fresh
clone, to GDS, and run through `signoff` whole in both modes (runs t6 and
e6, flow of commit 0a1397f; see [runs/top_signoff.rst](runs/top_signoff.rst)).
The tile (`mxu_tile`) gave SIGNOFF PASS. The engine (`serow_mxu`) is routed
with no DRC violation, passes LVS, DRC, equivalence, crossings, bench,
gate-level simulation and coverage, and fails setup (-288.9 ps at SS, the
activation broadcast), hold (-94.1 ps, scan shift paths), slew (92 pins on
the broadcast), clock pin slew and port-register skew, and static IR drop
(2.75% against 1.6%, at an SRAM). Its levels check failed on the
configuration and the order of the two runs; with both fixed, `--only
levels` passes. The project's own flat checks read insertion 683.2 ps and
skew 148.6 ps at SS. Every open item is listed with its figure in
[signoff/pending](signoff/pending).

The RTL is frozen at commit c1650d4: the bench covers at least 90% of its
lines and branches (signoff coverage at both levels), and a later RTL change
needs a reason from a report, a review finding or a failing test.

## Targets and results

Each figure names the run (see [runs/runs.rst](runs/runs.rst)) and the
commit of the flow that built it; runs t6 and e6 were built from commit
0a1397f (RTL c1650d4).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Throughput, sustained workload | 512 MAC/cycle (384 accepted) | 512 MAC/cycle, 4 tile columns | bench `+test=workload` in the sign-off of t6 and e6 | met |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 25 checks | t6 | met |
| Tile setup at SS, 1.0 GHz, 5% OCV | >= 0 | +65.4 ps | sign-off of t6 | met |
| Tile hold at FF | >= 0 | +13.5 ps | sign-off of t6 | met |
| Tile utilization | 60% | 60.2% (sign-off) | t6, 0a1397f | met |
| Stage spread at SS (tile stages) | every stage meets, spread < 120 ps | mul 64.2, tree 117.0, acc 174.4 ps, spread 110.2 ps | `make check-stages-tile` on t6, 0a1397f | met for the tile stages |
| Engine in stage at SS | >= 0 | -315.9 ps (routed, extracted) | `make check-stages-top` on e6, 0a1397f | open |
| Tile static IR drop | 0.4% | 0.07% | sign-off of t6, 0a1397f | met |
| Engine sign-off | SIGNOFF PASS | fails slack, electrical, clocks, ir | e6 | open |
| Engine setup at SS | >= 0 | +10.8 ps placed, -22.4 ps after the clock tree, -288.9 ps routed (sign-off) | e6 | open |
| Engine hold | >= 0 | -94.1 ps at SS, -84.9 ps at FF (sign-off) | e6 | open |
| Clock insertion, engine pin to any flop | <= 590 ps | 589.1 ps placed (flow's report); 683.2 ps routed, flat at SS (`make check-flat-clock`) | e6 | open |
| Clock skew, tiles included | <= 100 ps | 99.5 ps placed (flow's report); 148.6 ps routed, flat at SS over 24,607 flops | e6 | open |
| Flat timing across the hierarchy | >= 0 | setup -281.6 ps at SS, hold -94.1 ps (func), -46.1 ps (shift) | `make check-flat-timing` on e6 | open |
| Engine static IR drop | 1.6% (top's share of 2%) | VDD 1.94%, VSS 2.75%, at SRAM 3 | sign-off of e6 | open |
| Engine routing, DRC, LVS | clean | 97 global-route overflows, 0 after detailed routing; DRC and LVS pass | e6 | met |
| Channels between tiles | <= 12 um | 10.04 x 10.26 um | e6 | met |
| Register loads | <= 24 | 222 registers at 25 (split to 24, then a scan SI load each); tile at most 22 | `make check-loads` on e6 | open |
| SLVT share over all levels | <= 28% | 3.49% (tile t6 and engine placement e6; the routed engine not measured) | `make check-vt` | met at placement |
| Scan shift, four-state simulation | pass | tile 2 chains, engine 20 chains (25,213 flops) shift; four-state passes | `make scan-shift-tile scan-shift-top four-state` on t6, e6 | met |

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

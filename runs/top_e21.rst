=======================================================================
Engine run e21: a build from an empty folder, and two stage fixes in it
=======================================================================

Run e21 is the first engine build from an empty build folder since run
e18 with every change of runs e19 and e20 and the commits after them in
it: the floorplan one site under 12 um, idle clock buffers out at the tree
stage, the hold stage's clock corrections, the trim stage's hold round,
the shared ECO route and 12 threads. Figures are the flow's own reports at
SS on each stage's own parasitics unless named otherwise; logs are kept
outside the repository.

1 What was run
==============

- ``make signoff`` of 50aa116 in a new, empty build folder (23:31 UTC).
  The tile was rebuilt and signed off (section 2) while the engine was
  built. The engine's fix stage stopped with an error (RSZ-0074, below)
  at 01:53.
- Commit 0dd3df6 changes the fix stage's setup repair only (no
  rebuffering). ``make signoff`` of 0dd3df6 in the same folder (01:55)
  found every stage up to the ECO stage current by its content stamps and
  started at the fix stage; the tile's sign-off, a phony target, ran a
  second time beside it. It built the fix, hold, trim, finish and views
  stages and started the engine's sign-off, which I stopped at 03:02 with
  the release run beside it: the trim stage's report showed a slew miss
  that sign-off would fail (section 3).
- Commit bc178ef adds a last slew repair to the trim stage. In the same
  folder, ``make top`` rebuilt the trim stage and every stage after it
  (03:03), and then the later steps of ``make signoff`` were started as
  that target runs them (``make -k -j 2 signoff-top scan-shift-top``); the
  tile's sign-off was not run a third time. I started the engine's
  release run beside them, and the out-of-memory killer ended the
  sign-off run (section 6). The release run found a setup miss in the
  shift mode that no stage had reported; I stopped it at 04:32.
- Commit 05753d9 makes the trim stage time the reset port's paths as
  sign-off does and swap the cells of a short one to SLVT. ``make top``
  rebuilt the trim stage and every stage after it (04:33), then
  ``make -k -j 2 signoff-top scan-shift-top`` and the own checks at
  ``-j 4`` ran as ``make signoff`` runs them.

So every engine stage was built once from an empty folder, the fix stage
a second time and the trim stage a third time after the commits that
changed them, and no stage was edited or assembled by hand. It is not one
uninterrupted ``make signoff``: the run's log holds four starts.

The fix stage's error: its setup repair after the hold repair stopped on
``RSZ-0074 Failed to build tree from global routes for pin
'u_requantizer.g_round[11].fraction_k[15]_reg/QN' ... found route to 1
pins, expected 3``. Rebuffering builds a net's tree from its stored global
route, and that net's route, as the resizer read it, reached one of its
three loads. The repair there is a 10 ps margin on a routed design (2
endpoints in e21, 8 in e18); sizing and Vt swaps need no tree, so commit
0dd3df6 takes buffering out of it. The move list in the log then read
``VTSwapSpeed SizeUpMove CloneMove`` and the stage ran to its end.

2 Tile
======

The tile (RTL 3f691a2, run t10's flow) was rebuilt in 8 minutes. Its
sign-off gave **SIGNOFF PASS**, 27 checks, in the first ``make signoff``
and again in the second (setup +67.5 ps at SS, hold +12.2 ps at FF,
t10's figures). ``signoff run signoff/mxu_tile.toml --release -j 3 --out
build/release/mxu_tile`` on the same database gave **SIGNOFF PASS**, 28
checks, its record within the bars of runs/signoff.csv (17 of 17 items);
excerpt in ``mxu_tile_release_t10.txt``.

3 Engine stages
===============

=============  ========  ========  =======  =========  ======  ==========  =================
Stage          WNS (ps)  TNS (ps)  Hold FF  Cell area  Router  Stage time  Clock (SS, late)
=============  ========  ========  =======  =========  ======  ==========  =================
3_place        -43.5     -328.4    -37.4    66729      --      59 s        --
4_cts          -4.5      -4.5      +4.8     67988      --      364 s       589.1 / 89.2 ps
5_1_grt        -29.3     -1183.6   -25.9    67988      ovf 2   469 s       --
5_2_grt        -1.2      -1.9      -25.5    68001      --      (in 5_1)    572.7 / 92.4 ps
5_route        -0.7      -0.7      -33.0    68001      0       2312 s      601.1 / 136.1 ps
5_eco          +8.7      0         -11.4    68147      195     4241 s      --
5_fix          +12.6     0         +5.0     68153      0       1798 s      602.2 / 137.4 ps
5_hold         +12.6     0         +4.6     68158      0       1679 s      594.3 / 96.2 ps
5_trim         +12.7     0         +4.6     68158      0       about 19 m  594.3 / 96.2 ps
=============  ========  ========  =======  =========  ======  ==========  =================

"Router" is the global route's overflow (2, one on M4 and one on M6) or
the detailed route's violations at the stage's end. The clock column is
the flow's clock table: insertion and skew over every flop, a tile's
flops at its pin plus its view's tree. The trim row is its third build
(commit 05753d9); its first build (0dd3df6) and its second (bc178ef)
gave the same figures in the functional mode.

- Floorplan: outline 290.520 x 342.900 um (99,619 um2), tile channels
  10.248 to 11.976 um as placed. ``scripts/checks/floorplan.tcl`` on the
  placement passed (the own checks ran it again, section 7).
- Tree stage: it took out the 13 clock buffers that drove nothing after
  the balance (the same 13 as e18's fix stage), before any wire was
  routed, then repaired setup and hold (4,254 hold buffers for 7,451
  endpoints).
- Detailed route: 0 violations, setup -0.7 ps on its own extraction
  (e18: -30.3 ps). In e18 the late removal of the idle buffers had
  rerouted the west H-tree leaves; here they were gone before the route.
- ECO stage: 1,997 new cells (1,992 hold buffers for 2,143 endpoints at a
  5 ps margin in the merged mode) and one Vt swap. Its first detailed
  route stopped on DRT-1231 (``u_requantizer.r3_range_high_reg_fanout_1/SI``)
  after two passes (206 violations). The retry cleared only that cell's
  four nets, one of them ``scan_enable_tree_0_161_net``, as commit
  0f28f21 made it; the second route still began from 17,625 violations
  after its first pass, as e18's wider clearing had, and stalled at 195
  from its sixth pass to its twentieth. So the breadth of the clearing
  was not what restarts the route. The fix stage's route cleared them.
- Fix stage: no idle clock buffer left for its guard; 16 inverters
  resized in place (13 to SLVT, two to x8 and one to x4 where room was
  found); 81 hold
  buffers; the setup repair without buffering (0dd3df6); route to 0
  violations. One slew miss was left: ``act_data_q[370]_reg_drive``
  (INVx3 between two other strip drivers, no free site) read 413.6 ps
  before its SLVT swap and 375.4 ps estimated after it, and the stage
  applies its x8 move only where no SLVT swap is possible, so it stayed
  an INVx3. After the route: 366.9 ps at SS and 330.5 ps at FF at
  ``act_data_q[370]_reg_channel_1/A`` against 320.
- Hold stage: strip gates ``g_act[0]``, ``[1]``, ``[4]`` and ``[7]`` got
  5 pads (``g_act[1]``, 82.0 ps before the flat mean, one RVT and one
  SLVT pad); no far leaf and no tile later than 580 ps; 71 hold buffers;
  route to 0 violations; hold +4.6 ps at FF.
- Trim stage, first build: one port register's two clock buffers to SLVT
  (``act_hdr_valid_q_reg``, 563.2 to 548.4 ps against a mean of 499.5
  ps); hold at least 1 ps, so no hold round. The slew miss above was in
  its report, so the engine's sign-off would fail it; it was stopped.
- Trim stage, second build (bc178ef): the new last slew repair made
  ``act_data_q[370]_reg_drive`` an INVx8 in SLVT (moved 0.8 um by the
  legalizer) and routed its nets to 0 violations. Its report then showed
  no slew, capacitance or fan-out miss at SS or FF; setup +12.7 ps, hold
  +5.4 ps at SS and +4.6 ps at FF. The views stage's TT report reads 0 of
  8,703 clock pins over 60 ps (worst 41.7 ps, a tile's clk pin).
- Trim stage, third build (05753d9): the same slew repair, and the reset
  port's paths timed as sign-off times them (section 6). The path from
  ``rst_n`` to ``tile_reset[0]_reg_fanout_1`` read -65.7 ps in the
  stage's merged mode (sign-off: -66.4 ps in the shift mode); its seven
  data cells went to SLVT (``input14420``, ``_57728_`` NAND2x1,
  ``_57729_`` OA21x2 and the four wire buffers ``wire15394`` to
  ``wire15397``), after which it read +68.4 ps. Hold through those cells
  at FF read +150.3 ps in a probe of the same change on the second build.
  Functional figures as before, and no electrical miss.

4 Clock arrivals by stage
=========================

``serow_mxu_clock_e21.txt`` (written by ``scripts/clock_table.py`` from
the flow's clock reports) gives, at placement, global route, detailed
route and the final database: each tile's pin arrival and latest flop,
each top group's earliest and latest flop, the flat mean, insertion and
skew, at SS on each stage's own parasitics. The tile's tree is its
Liberty view's, which ``make check-tile-model`` found within 0.4 ps of
flat over clock slews of 20 to 100 ps (run t10).

- Tiles: latest flops 554.2 to 571.7 ps placed, 548.8 to 570.4 ps final.
- Strips: 499.9 to 517.9 ps placed. The detailed route put gate
  ``g_act[1]``'s registers at 465.0 ps (47 ps before the flat mean); the
  hold stage's pads brought the strips to 500.9 to 527.0 ps, 12.5 ps
  before the flat mean at their earliest, not the plan's 30 to 40 ps.
- Top groups: the sequencer's latest flop is 589.0 ps placed, 572.6 ps
  after global route and 601.0 ps after the detailed route, 594.3 ps
  final; the requantizer's 586.2, 566.3, 587.1 and 587.8 ps. The
  detailed route adds 28 ps over the global route's estimate to the
  sequencer and 21 ps to the requantizer, against 14 to 33 ps for the
  tile pins. The balance is made on placement estimates; the plan's
  balance on routed clock nets, routed ahead of the signal nets with a
  double-spacing rule, is not in the flow, and this is what it would
  answer.
- Insertion 594.3 ps and skew 96.2 ps on the final database, against 590
  and 100: the insertion misses by 4.3 ps in the flow's table. The flat
  check's figure is in section 7.

5 Hold buffers by class
=======================

``scripts/checks/hold_classes.tcl`` (cells named ``hold*``, classed by
the source and sinks of their buffer chains):

===========  =========  ==============
Class        4_cts.odb  6_final.odb
===========  =========  ==============
port         6,162      6,762
broadcast    0          0
tile output  0          0
top to top   1,153      1,636
scan         4,802      5,863
into tiles   0          0
total        12,117     14,261
===========  =========  ==============

The port and scan classes are several thousand, as in e15 and e16, where
they were traced to the strips' clock at FF against the port's reference
with 5% OCV and no common-path credit: closing them at their cause needs
the strips about 55 ps early at SS, outside the 50 ps port window. They
are not fixed. No hold buffer lies on a broadcast path or a tile output.

6 Engine sign-off
=================

Second trim build. The engine's sign-off (``make -k -j 2 signoff-top
scan-shift-top``, -j 8) was started with ``signoff run
signoff/serow_mxu.toml --release -j 4 --out build/release/serow_mxu``
beside it and the engine's scan shift. About 10 minutes in, the kernel's
out-of-memory killer ended the sign-off run (8.4 GB resident in its own
process, with the release run's 8.9 GB and both runs' simulator builds
beside). Two full sign-off runs of the engine do not fit in 47 GB side
by side; ``make signoff`` never starts them so. The scan shift passed
(20 chains, 0 errors). The release run went on and, before I stopped it,
had passed lock, size, design, structure, crossings, lvs, placement,
equiv, bench, coverage, grid, parasitics, electrical, corners, power,
macros, rtl, gatesim, clocks (16 of 16), exceptions, constrained and sdc,
and failed ``slack``, 41 of 42 items:

- setup in the shift mode at SS, -66.4 ps: ``rst_n`` to
  ``tile_reset[0]_reg_fanout_1/D``, 1 of 24,693 endpoints. The port's
  input delay is set against the register nearest the mean clock
  arrival (``at_mean_arrival``), so the path starts at that register's
  late arrival (538.4 ps) and has 1000 ps of max delay
  (``-ignore_clock_latency``) less 35 ps of setup. The test-mode reset
  bypass to that far copy of the tile reset took 493.0 ps (input buffer,
  NAND2x1, OA21x2 and four wire buffers of 52 to 76 ps each). In the
  functional mode the bypass is held off, and every stage reports setup
  in that mode; the merged mode's worst setup (-163.2 ps) lies on other
  paths, and the stages repair setup in the functional mode only. In run e20 the same path met.

Third trim build (05753d9). ``make -k -j 2 signoff-top scan-shift-top``
gave **SIGNOFF OPEN** for ``serow_mxu`` (not signed off): 28 checks
passed and ``goals`` is open on the die area alone, which
signoff/pending lists (99,619 um2 against 95,000); excerpt in
``serow_mxu_signoff_e21.txt``. It took about 53 minutes, with the scan shift
beside it.

- Setup +12.7 ps at SS (func, requantizer into the output queue); the
  shift mode's reset path +67.6 ps at SS.
- Hold +4.4 ps at FF (``u_config_ring.chain[174]_reg`` into
  ``shadow[174]_reg``), +5.4 ps at SS.
- Port-register skew 49.0 ps at SS against 50 (``act_hdr_valid_q_reg``
  at 548.5 ps, mean 499.5 ps; TT 46.3, FF 47.1 ps), 0 of 3,340 over.
- Clock-pin slew at TT 34.6 ps against 60; data slew 309.2 ps at SS
  against 320 (``place11665/A``), no capacitance or fan-out miss.
- IR drop 1.32% (VDD) and 1.27% (VSS) against 1.6% (the SRAMs' current
  is an estimate); routing, DRC, LVS, equivalence, bench, coverage,
  mutants and gate-level simulation pass.

Sign-off's ``--record`` rewrote the engine's rows of runs/signoff.csv;
e21 is not signed off, so that change was not committed, and the file
keeps release 1.0's figures. No release run was made of this database:
the session's time ran out after its own checks (section 8).

7 Own checks
============

``make -k -j 4`` of the own checks of ``make signoff``, after the
sign-off above, on both sign-off runs' netlists and parasitics; ``make
scan-shift-top`` beside the sign-off:

==========================  ======  ============================================================
Check                       Result  Figure
==========================  ======  ============================================================
stage table, tile           pass
stage table, engine (flat)  pass    in +174.7, mul +52.3, tree +76.8, acc +96.8 ps; spread 44.6
flat timing, func, SS       pass    setup +12.7 ps, hold +5.4 ps, 54,082 endpoints
flat timing, func, FF       pass    setup +202.4 ps, hold +4.4 ps
flat timing, shift, SS      pass    setup +55.9 ps, hold +22.9 ps
flat timing, shift, FF      pass    setup +384.3 ps, hold +7.0 ps
flat clock, SS              fail    insertion 594.3 ps against 590; skew 96.2 ps against 100
flat clock, FF              pass    insertion 378.5 ps, skew 79.4 ps
loads and clone list        pass    24 at most; worst D or QN slack on the final flat netlist +50.8
tile model                  pass    every difference within 5.0 ps at SS and FF
Vt mix                      pass    SLVT 2.70% of all levels (final databases)
floorplan, tile and engine  pass    tile channels 10.248 to 11.976 um
scan inputs                 pass
tests of the flat checks    pass    each bad input fails as expected
scan shift, tile            pass    2 chains, 0 errors
scan shift, engine          pass    20 chains, 0 errors
four-state                  pass    out_active 6 clock edges after rst_n
==========================  ======  ============================================================

The flat clock's earliest flop is ``u_drain.g_scale[54].entry_q[7]_reg``
(498.1 ps) and its latest ``u_sequencer.pending_exp_a[6]_reg`` (594.3
ps), as in the flow's table (section 4). The checks rewrote the generated
runs/serow_mxu_stages.txt and runs/serow_mxu_clones.txt with e21's
figures. ``make handoff`` wrote the hand-off views of both levels from
e21's final databases.

8 What e21 gives, and next
==========================

e21 is the first engine with tile t10 whose every stage was built from
an empty build folder by make and whose sign-off fails nothing but the
die-area goal (SIGNOFF OPEN). Two flow defects were found on the way and
fixed in the stage that showed them: the fix stage's rebuffering stopped
on a stored global route (0dd3df6), and one strip driver was left over
the slew limit (bc178ef); a third, a shift-mode setup miss on the reset
bypass that no stage timed, was found by the release run and mended in
the trim stage (05753d9). It is not release 1.1: the own flat clock
misses by 4.3 ps, no release run was made of the final database, and the
run was not one uninterrupted ``make signoff``.

Next, in this order:

- The flat clock's insertion (594.3 ps against 590) sits at the
  sequencer's flops under ``clk_split_99``, which the detailed route made
  28 ps later than the global route's estimate. The plan's balance on
  routed clock nets (clock nets routed first, with a double-spacing rule)
  is what answers it; a smaller step is the trim stage's SLVT swap made
  to cover every register later than 585 ps, not only port registers.
- The fix stage's slew repair should move an x8 in by the legalizer when
  its SLVT swap still leaves the pin over 320 ps, rather than leaving it
  to the trim stage.
- The flow's stages should report setup in the shift mode too: the reset
  bypass miss was seen only by sign-off.
- Thin margins of e21's sign-off: port-register skew 49.0 ps against 50
  (2% under) and hold +4.4 ps at FF.
- Then one uninterrupted ``make signoff`` of one commit from an empty
  build folder, ``signoff run --release`` at both levels, CI from a fresh
  clone, and release 1.1.

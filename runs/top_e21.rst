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
  folder, ``make top`` rebuilt the trim stage and every stage after it,
  and then the two later steps of ``make signoff`` were run as that
  target runs them (``make -k -j 2 signoff-top scan-shift-top``, then the
  own checks at ``-j 4``); the tile's sign-off was not run a third time.

So every engine stage was built once from an empty folder, the fix stage
and the trim stage each a second time after the commit that changed them,
and no stage was edited or assembled by hand. It is still not one
uninterrupted ``make signoff``: the log of the release run holds three
starts.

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
5_trim         +12.7     0         +4.6     68158      0       about 15 m  594.3 / 96.2 ps
=============  ========  ========  =======  =========  ======  ==========  =================

"Router" is the global route's overflow (2, one on M4 and one on M6) or
the detailed route's violations at the stage's end. The clock column is
the flow's clock table: insertion and skew over every flop, a tile's
flops at its pin plus its view's tree. The trim row is its second build
(commit bc178ef); its first build (0dd3df6) gave the same timing without
the slew repair.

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

The engine's sign-off of the second trim build (``make -k -j 2
signoff-top scan-shift-top``, -j 8) was started with ``signoff run
signoff/serow_mxu.toml --release -j 4`` beside it and the engine's scan
shift. About 10 minutes in, the kernel's out-of-memory killer ended the
sign-off run (8.4 GB resident in its own process, with the release run's
8.9 GB, their simulators and synthesis runs beside). The release run and
the scan shift went on. The sign-off is run again alone once the release
run is done.

=====================================================================
Engine run e18: make signoff of the flow without an M6 and M7 reserve
=====================================================================

Run e18 is ``make signoff`` of commit 8bacfe5 in the project's checkout,
with an empty build folder (a link to a new folder under /var/cache; the
machine had been replaced, so nothing of earlier builds was present): the
tile, then the tile's sign-off beside the engine's flow, the engine's
sign-off, then the project's own checks, all from committed files and in
one command. It started at 10:15 UTC. Its log is kept outside the
repository; the figures below are read from the build folder's reports
and from sign-off's records. Figures are the flow's own reports at SS on
each stage's own parasitics unless named otherwise. Commits made while it
ran change only scripts/probes/, runs/ and README.md, none of which the
flow or the checks read.

1 What changed from e16
=======================

Only commit 2efa803: no global-route reserve on M6 and M7
(``set_global_routing_layer_adjustment M6-M7 0.0``) in grt.tcl and in the
incremental routes of the ECO, fix and hold stages. e17 was that flow's
global and detailed route on e16's tree stage (top_e16.rst, section 7);
e18 is the first run of it from an empty build folder through every
stage.

2 Tile
======

The tile rebuilt to run t10's figures (``final_func.txt``: setup +64.0 ps
at SS, hold +9.3 ps at FF, cell area 2021.8 um^2, stage table mul +64.0,
tree +76.8, acc +96.9 ps). t10's view checksums were not kept in the
repository, so byte identity with t10 was not checked this time (e16
checked it).

3 Why the global router halves M6 over the tiles
================================================

Section 6 of top_e16.rst measured that the global router keeps only 45%
of M6 over each tile, although the tile's abstract obstructs M1 to M5
only, and left the cause open. It is the global router's rule for
"transition layers", found by a probe and then read in a public copy of OpenROAD's source
(``GlobalRouter::findTransitionLayers`` and ``adjustTransitionLayers``
in src/grt/src/GlobalRouter.cpp; not the installed build's own source,
whose behaviour the probe matches):

- a routing layer whose default via, on that layer, is wider than 0.8 of
  the layer's track pitch is a transition layer (in this kit M6 and, by
  the probe's M5 figures below, M5 as well);
- on a transition layer, every gcell under an obstruction of the layer
  just below that spans more than one gcell gets half its capacity
  (``floor(capacity * 0.5)``, at least 1), so that the detailed router
  has room round the fat vias it expects there.

The tile's abstract has one M5 obstruction over the whole tile, so the
router halves M6 above every tile, although no via lands on M5 inside the
tile. The detailed router is not bound by this: it sees every M6 track.

``scripts/probes/grt_capacity.sh`` (new, a probe and not a check) routes
a 120 x 120 um die holding one tile and three inverters, with the
engine's tracks, and prints the router's original resources from its
report GRT-0053 for variants of the tile's abstract. On this run's tile
views:

===================  =========  =========  =========
Variant              M5         M6         M7
===================  =========  =========  =========
no tile              412,500    309,375    309,375
tile as built        310,832    269,031    309,375
no M5 obstruction    351,687    309,375    309,375
no pins              310,992    269,031    309,375
===================  =========  =========  =========

The tile covers 24.5% of the die, so a full block of M6 over it would
take about 75,800; the tile as built takes 40,344 (53%), and none once
the M5 obstruction is gone. The pins play no part. A negative region
adjustment, which would give the capacity back over the tiles only, is
refused (``set_global_routing_region_adjustment`` takes positive values
only, STA-0572).

So commit 2efa803's choice (no reserve on M6 and M7) is what the flow
can do with the router as installed: over a tile the router then sees
half of M6's tracks, 4 a gcell, instead of 3. Splitting the abstract's
M5 obstruction into pieces of one gcell would escape the rule, but makes
the abstract serve one router's arithmetic and was not done.

4 Engine stages
===============

=============  ========  ========  =======  =========  ======  ===========  ======================
Stage          WNS (ps)  TNS (ps)  Hold FF  Cell area  Router  Stage time   Clock (SS, late)
=============  ========  ========  =======  =========  ======  ===========  ======================
3_place        -42.1     -317.9    -38.0    66715      --      77 s         --
4_cts          +2.2      0         +4.7     67990      --      423 s        628.5 / 128.9 ps
5_1_grt        -43.7     -552.4    -17.5    67990      ovf 0   1026 s       577.8 / 98.0 ps
5_2_grt        -1.6      -1.9      -19.8    68004      ovf 0   (in 5_1)     577.9 / 98.1 ps
5_route        -30.3     -553.4    -19.5    68004      0       3592 s       605.9 / 128.7 ps
5_eco          +6.2      0         +2.1     68075      497     4057 s       602.4 / 125.1 ps
5_fix          +14.1     0         -14.7    68079      0       2362 s       591.3 / 117.9 ps
5_hold         +11.6     0         +1.7     68102      0       2355 s       591.3 / 117.8 ps
5_trim         +11.6     0         +1.7     68102      --      65 s         --
=============  ========  ========  =======  =========  ======  ===========  ======================

"Router" is the global route's overflow or the detailed route's violations
left at the stage's end. The clock column is the flow's clock table
(insertion and skew over every flop, tiles at their pin plus the view's
tree). The placement and tree stages gave e16's figures, and the global
and detailed routes e17's (which ran on e16's tree stage), to the tenth
of a picosecond, so the flow is repeatable at 8 threads from an empty
build folder.

- ECO stage. It inserted 979 cells and resized 4 (setup -143.5 ps and hold
  -47.4 ps in the merged mode before, +6.2 and +2.1 ps in func after).
  Its first detailed route stopped on a pin without access point
  (DRT-1231, ``u_sequencer.next_group[3]_reg/SE``); the stage cleared
  that cell's nets, among them a scan-enable tree net
  (``scan_enable_tree_0_51_net``), and routed again from 17,625
  violations after the first pass. That route stalled at 497 violations
  from its 15th to its 20th pass (252 shorts, 174 end-of-line keep-outs,
  42 spacing, on M2 and M3 mostly, in the south band below y = 100 um
  where the ECO's cells went), so the stage's database is not clean.
- Fix stage. Three slew misses at SS on the ECO stage's extraction
  (``5_fix_electrical_before.txt``: channel 1 inputs of act_data_q[89],
  [103] and [79], 320.6 to 335.9 ps), mended, with eight other drivers
  over the stage's 288 ps margin, by 11 in-place resizes (ten to SLVT,
  one to x4). It took out 13
  clock buffers that drove nothing after the tree stage's balance, added
  102 cells, and its route ended with 0 violations: the ECO stage's 497
  were cleared there. After its route: no slew, capacitance or fanout
  miss at SS or FF (``5_fix_electrical.txt`` is empty), setup +14.1 ps,
  hold -14.7 ps at FF (strip register ``act_data_q[224]_reg``, clocked
  from the early chain, into tile (0, 0)).
- Hold stage. 311 hold buffers on the fix stage's extraction (+5.0 ps at
  FF before its route); its route ended with 0 violations and no pin
  without access. After it: setup +11.6 ps at SS, hold +3.7 ps at SS and
  +1.7 ps at FF, no electrical miss (``5_hold_electrical.txt`` empty).
- Trim stage. One port-register leaf (``clk_split_97``, feeding
  ``act_hdr_valid_q_reg``) swapped to SLVT, 547.7 to 539.7 ps against a
  port-register mean of 497.2 ps.

The fix stage's removal of the 13 idle clock buffers rerouted their feed
nets and made tile column 0's clock pins later (tile (1, 0): 379.4 ps at
the route, 397.9 ps after the fix stage), which sets the flow's insertion
figure of 591.3 ps.

5 Engine sign-off
=================

``signoff run signoff/serow_mxu.toml -j 8 --record`` on e18's final
database gave **SIGNOFF FAIL**: 27 checks passed, ``clocks`` failed and
``goals`` is open (the die area, already in signoff/pending); excerpt in
``serow_mxu_signoff_e18.txt``. Setup +11.6 ps at SS (requantizer), hold
+0.27 ps at FF (``u_output_queue.read_pointer[0]_reg_fanout_17`` into
``out_data[89]_reg``), no slew, capacitance or fan-out miss, IR drop
1.32% (VDD) and 1.28% (VSS) against 1.6% (the SRAMs' current is an
estimate), DRC, LVS, routing, equivalence, bench, coverage and mutants
pass. The two failed items of ``clocks``:

- Port-register skew at SS: 58.2 ps against 50. All 264 registers over
  are the activation strip behind gate ``u_input_stage.g_act[1]`` (128
  ``act_data_q[*]_reg``, 128 of their ``_strip_1`` copies and 8
  ``act_block_exp`` bits), at 439 to 443 ps against a port-register mean
  of 497.2 ps. That gate was advanced to 455.6 ps at the tree stage
  (``htree_advance`` in the tree stage's log) and read 442.7 ps on the
  route's parasitics in the ECO stage, 10 to 40 ps ahead of the other
  eleven strip gates (453.7 to 482.3 ps); the ECO stage's strip balance
  can only take delay pads out, so it left it there. The flow's trim
  stage looks only for late port registers. At TT and FF the same skew
  is within the limit (45.9 and 40.6 ps).
- Clock pin slew at TT: 107.0 ps against 60 at 13 pins, the 13
  read-pointer fan-out copies of the output queue
  (``u_output_queue.read_pointer[0]_reg_fanout_12`` to ``_21`` and
  ``read_pointer[1]_reg_fanout_6`` to ``_10``), all on one leaf net,
  ``clknet_2_0__leaf_clk_free_south_east_clk_regs``. Its driver,
  ``clkbuf_2_0__f_clk_free_south_east_clk_regs`` (BUFx12f), stands at
  (151.3, 114.2) um and its 13 flops at y = 4.3 to 18.9 um, about 100 um
  away (read from ``6_final.odb`` with a probe script, not kept). It
  stood there already in ``4_cts.odb``, with the same 13 flops: the tree
  builder placed this level-2 buffer of the ``clk_free_south_east``
  tree at its branch point, not at its flops. The flow's electrical
  reports judge the 320 ps data limit only, not the 60 ps clock-pin
  limit at TT, so no stage saw it.

Sign-off's record (``--record``) rewrote the engine's rows of
runs/signoff.csv with e18's figures; since e18 is not signed off, that
change was not committed, and the file keeps release 1.0's figures.

6 Own checks
============

``make -k own-checks`` ran after the engine's sign-off, on both sign-off
runs' netlists and parasitics:

==========================  ======  ============================================================
Check                       Result  Figure
==========================  ======  ============================================================
stage table, tile           pass    mul +64.0, tree +76.8, acc +96.9 ps, spread 32.9 ps
stage table, engine (flat)  pass    in +165.9, mul +65.7, tree +76.8, acc +96.8 ps, spread 31.1 ps
flat timing, func, SS       pass    setup +11.6 ps, hold +3.7 ps, 54,082 endpoints
flat timing, func, FF       pass    setup +230.0 ps, hold +0.3 ps
flat timing, shift, SS      pass    setup +24.7 ps, hold +27.3 ps
flat timing, shift, FF      pass    setup +411.4 ps, hold +6.1 ps
flat clock, SS              fail    insertion 590.6 ps against 590, skew 117.1 ps against 100
flat clock, FF              pass    insertion 375.4 ps, skew 90.6 ps
loads and clone list        pass    1,632 registers cloned, worst QN slack after cloning +12.2 ps
tile model                  pass    every difference within 5.0 ps at SS and FF
Vt mix                      pass    SLVT 2.68% of 312,127 cells (final databases)
floorplan, tile             pass
floorplan, engine           fail    a tile channel of 12.024 um, above 12 um (10.248 to 12.024)
scan inputs                 pass
tests of the flat checks    pass    each bad input fails as expected, the unknown register too
==========================  ======  ============================================================

The checks rewrote runs/serow_mxu_stages.txt and runs/serow_mxu_clones.txt
(generated files, each naming its script) with e18's figures.

The stage table and flat timing pass for the first time on an engine:
the far broadcast (mul -34.1 ps flat in e10) is +65.7 ps, with the
tile's cut (t10) and the broadcast over M6. The clone list's test with an
unknown register (``no_such_reg``) now ran and failed as it must. The
flat clock's earliest flop is ``act_data_q[185]_reg`` (473.5 ps, the
early strip above) and its latest a flop of tile (1, 0) (590.6 ps). Tile
column 0's clock pins moved later in the fix stage (section 4). The
floorplan's channel of 12.024 um comes from ``place_macro``, which puts
the tiles on its own grid: the script's nominal channel of 11.988 um
leaves no room for that. Scan shift (tile and engine) and the four-state
simulation are in section 7.

7 Scan shift and four-state
===========================

``make scan-shift-tile`` passed: both of the tile's chains (553 flops
each) traced and shifted, 256 bits compared a chain, 0 errors. ``make
four-state`` passed (``out_active`` rose 6 clock edges after ``rst_n``).
``make scan-shift-top`` traced all 20 of the engine's chains (26,375
flops, lengths 608 to 2,212; the four reset-synchronizer flops are off
the chains) and passed: every chain shifted with 0 errors (256 to 1,860
bits compared a chain), after 49 minutes of Icarus simulation (15:30 to
16:19 UTC). ``make signoff`` ended there, at 16:18:41, 6 hours 3 minutes
after it started, with exit status 2 from three failed targets: the
engine's sign-off, ``check-floorplan-top`` and ``check-flat-clock``.

8 What e18 gives, and next
==========================

e18 is the first engine with tile t10 taken through every stage and
signed off from an empty build folder by one ``make signoff``, in 5 hours
10 minutes to the end of the engine's sign-off (10:15 to 15:25 UTC). It
is not signed off: ``clocks`` fails on two items, and the die-area goal
stays open. The operand path is closed: the flat stage table and flat
timing pass in both modes at SS and FF. The signoff/pending rows for the
stage table and flat timing were removed, since nothing under them fails
at this commit; release 1.0 (e10) still misses both, as the README's
release section says.

After the run, rows for the two failed ``clocks`` items and for the
floorplan's channel were added to signoff/pending, and the flat clock's
row carries e18's figures. With them, a sign-off run of e18's database
would end SIGNOFF OPEN, not PASS; that run was not made.

The next run, in this order of cause:

- The floorplan: a nominal channel that stays at most 12 um after
  ``place_macro``'s grid (one site less, 11.934 um), or the channel read
  back after placing the tiles.
- The early strip gate: the ECO stage's strip balance adds a delay pad
  where a strip gate is more than the port-skew limit less a margin
  before the port-register mean, not only takes pads out; the trim
  stage judges early port registers as well as late ones.
- The far leaf driver: a check in the flow of clock-pin slew at TT
  against 60 ps, and the leaf buffer moved to its flops at the tree
  stage (the tree builder left it 100 um away).
- Tile column 0's clock pins: the fix stage's removal of idle clock
  buffers reroutes their feed nets; taking them out at the tree stage,
  before the route, keeps the route's balance.
- The ECO stage's route stalled at 497 violations in the south band
  after a DRT-1231 restart; the fix stage's route cleared them. Both the
  restart (clearing a scan-enable tree net) and the stall cost time
  (67 minutes for the ECO stage).

None of these was tried before this record was written.

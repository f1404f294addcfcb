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
tree). Every stage up to the detailed route gave e17's figures to the
tenth of a picosecond, so the flow is repeatable at 8 threads from an
empty build folder.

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

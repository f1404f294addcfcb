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

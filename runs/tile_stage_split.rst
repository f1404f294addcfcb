=================================
Tile runs t0 to t4: stage balance
=================================

The specification requires every stage of the operand path to meet at SS
with a spread of worst slacks under 120 ps. The first routed tiles met
timing but missed the spread, so the stage boundary was moved twice.

Cause
=====

The flow's stage report (``build/mxu_tile/reports/final_func.txt``) and
``make check-stages-tile`` (``scripts/checks/stages.tcl``) gave the table
below. The mul stage carries the tile's 250 ps input budget ahead of the
Booth recoder, so it ends every run as the worst stage, while the tree and
acc stages keep 140 to 210 ps.

::

    Stage table of mxu_tile in build/mxu_tile/5_cts.odb   (run t1)
      stage    slack (ps)
      mul             8.0
      tree          208.7
      acc           137.5
      spread, max - min (ps)          200.7   target under 120.0
    FAIL  stages: stage spread 200.7 ps is above 120 ps

Fixes
=====

Commit 552fa1f, used from run t1 on, moved the second compression level of
the mul stage (16 rows to 8) into the tree stage as a 3:2 level. Runs t2
and t3 raised the post-tree repair margin to 40 and then 55 ps, which lifts
the mul stage with about 4% of the cells in SLVT. At 40 ps the spread was
still 158 ps, so commit c1650d4 moved the remaining 3:2 level as well. The
mul stage now registers sixteen rows per output after Booth partial
products, product compression and one 4:2 level (200 more flops in the
tile), and the tree stage starts with two 3:2 levels.

Before and after
================

The figures come from ``check-stages-tile`` (worst setup slack per stage,
ps), on the clock-tree database of run t1 and the routed databases of runs
t2 and t4. Run t3 was not measured by the script.

=====  =======  =====  =====  =====  ======
Run    RTL      mul    tree   acc    spread
=====  =======  =====  =====  =====  ======
t1     552fa1f  8.0    208.7  137.5  200.7
t2     552fa1f  49.7   208.0  176.5  158.3
t4     c1650d4  65.9   114.0  175.7  109.7
=====  =======  =====  =====  =====  ======

``check-stages-tile`` passed on run t4 and t5. Not checked: the stage table
of the engine's ``in`` stage (ports to the clones), which
``scripts/checks/stages.tcl`` has not yet been run on.

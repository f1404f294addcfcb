=====================================================================
Engine run e16: wider channels, built and signed off by make signoff
=====================================================================

Run e16 is ``make signoff`` of commit e04bd38 in a fresh clone of the
project, with an empty build folder (a link to a folder of its own under
/var/cache): the tile, then the tile's sign-off beside the engine's flow,
the engine's sign-off, then the project's own checks, all from committed
files and in one command. Its log is kept outside the repository; the
figures below are read from the build folder's reports and from
sign-off's records. Figures are the flow's own reports at SS on each
stage's own parasitics unless named otherwise.

1 What changed from e15
=======================

Only the floorplan (flow/top/floorplan.tcl). The channels between tile
columns are 11.988 um (the plan's most of 12 um, on the site grid) instead
of 10.044 um, and the west strip is 14.040 um instead of 11.016 um. The
die is 290.682 x 342.900 um (99,675 um^2; e15: 281.826 x 342.900 um).

The reason is e15's first broadcast segments (top_e11_e15.rst, section 8):
from the strip's driver to the repeater in channel 1 they were routed up
to 270 um long for about 72, mostly on M2 and M3, and reached 620 ps of
slew at SS against 320, so e15 could not pass sign-off. The global
route's overflow lay at the east edge of tile column 0 (gcells of
capacity 3), where every via down to a channel repeater must stand in the
channel, since the tiles block M1 to M5.

Commit f014721 (before e04bd38) changed ``make signoff`` so that the
tile's sign-off runs beside the engine's flow (4 jobs, ``make -k -j 2``);
the engine's flow pins its own 8 threads, so its results do not depend
on it.

2 Tile
======

The tile rebuilt to run t10 exactly: its Liberty views and LEF are byte
for byte those of the build that t10's sign-off judged (same checksums).

3 Engine stages
===============

=============  ========  =========  =======  =========  ======================
Stage          WNS (ps)  TNS (ps)   Hold FF  Cell area  Clock (SS, late)
=============  ========  =========  =======  =========  ======================
3_place        -42.1     -317.9     -38.0    66715      --
4_cts          +2.2      0          +4.7     67990      628.5 / 128.9 ps
5_1_grt        -53.1     -1055.7    -33.9    67990      600.5 / 114.3 ps
5_2_grt        -52.4     -199.8     -35.0    68036      583.7 / 97.4 ps
=============  ========  =========  =======  =========  ======================

The clock column is the flow's clock table (insertion and skew over every
flop, tiles at their pin plus the view's tree). e15 at the same stages:
tree stage +3.5 / +2.2 ps, 5_2_grt -61.4 / -63.0 ps with 609.4 / 127.3 ps
of clock.

4 Global route
==============

Overflow fell from 87 (e15's 5_1_grt) to 30, and the gcells of capacity 3
at the east edge of tile column 0 are gone from the final report; 30
gcells of overflow 1 remain, nearly all on first broadcast segments, in
the north strip above tile row 0 (y 335 to 341 um), in the channel rows
above and below tile rows 1 and 2, and in one row of gcells under an M8
strap's via stacks inside tile (2, 0).

The worst path at 5_2_grt (-52.4 ps) is ``act_data_q[103]_reg_strip_1``
into tile (0, 3). Its first segment's repeater in channel 1 takes 239 ps.
Its guides (read from ``5_1_grt.odb`` by a probe script, not kept) leave
the driver at (11.0, 295.9) um north on M3 inside the strip to y 336,
run east through the north strip on M4 and M6 past channel 1 to x 87,
and come back down on M7 to the repeater at (79.4, 295.9): the global
router, not the detailed router, sends tile row 0's first segments round
through the north strip. ``act_data_q[700]_reg_drive_out`` (tile row 2)
is routed as planned: up 15 um on M5 in the strip, straight across the
tile on M6, down to its repeater.

5 Hold buffers by class
=======================

``scripts/checks/hold_classes.tcl`` on e16's ``4_cts.odb`` (the tree
stage, which inserts nearly all of them):

===========  =======
Class        Buffers
===========  =======
port         6,111
broadcast    0
tile output  0
top to top   1,227
scan         4,877
into tiles   0
total        12,215 of 74,185 cells
===========  =======

The port and scan classes are those of e15 (about 6,000 and 5,000),
traced there to the strips' clock at FF against the port's reference
register with 5% OCV and no common-path credit, and not fixed: it would
need the strips about 55 ps early at SS, outside the 50 ps port window.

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
5_route        -36.3     -125.5     -36.4    68036      606.7 / 132.6 ps
5_eco          +0.1      0          +3.1     68140      --
5_fix          -21.4     -319.9     -30.5    68138      --
=============  ========  =========  =======  =========  ======================

The detailed route ended with 0 violations (65 minutes). The ECO stage
closed setup and hold on the route's extraction (+0.1 and +3.1 ps). The
fix stage then found 48 slew misses at SS (``5_fix_electrical_before.txt``,
worst 520.4 ps at ``act_data_q[1005]_reg_channel_1/A``), resized 95
inverters in place (the worst left at 465 ps, ``act_data_q[991]``'s), and
after its own route and extraction read setup -21.4 ps (requantizer fan-out
copies behind ``column_scale_upper[0]_reg``), 24 slew misses (worst 487.5 ps at
``act_data_q[1017]_reg_channel_1/A``, ``5_fix_electrical.txt``) and hold -30.5 ps (requantizer
into ``out_data[105]_reg``, output queue): its route moved wires that the
ECO stage had timed. The hold stage inserted 118 hold buffers (hold +5.0 ps
at FF before its route), and its route stopped on a pin without access
(DRT-1231, ``u_requantizer.r3_saturate_neg[5]_reg/D``); the stage cleared
that cell's nets, one of them a scan-enable branch, and routed again. That
second route started from 20,322 violations, as a full route does, and
would have ended about an hour later, with the engine's sign-off (about 50
minutes) and the own checks (about 30) still to come. Since e16 could not
pass sign-off (24 slew misses, setup -21.4 ps after the fix stage) and the
session's time would not have covered them, ``make signoff`` was stopped
there, 4 hours 55 minutes after it started, and the machine was given to
e17's detailed route. e16 therefore has no engine sign-off and no own
checks; its tile part (SIGNOFF PASS, 27 checks) and its stages up to the
fix stage are complete.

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
above and below tile rows 1 and 2, and in a row of gcells over tile
(2, 0), where the router sees only 3 M6 tracks a gcell (section 6).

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

6 Why the first segments leave the tiles
========================================

The detailed route of e16 still took most first segments round the
tiles. Counted on ``5_route.odb`` (wires of every net crossing x = 44.8 um,
the middle of tile column 0; probe script, not kept): only 69, 106, 85 and
23 act nets cross tiles (0, 0) to (3, 0) on M6, of 544 a tile row; the
rest cross in the channel rows between tile rows, in the north strip and
at the top of the south band, on M2, M4 and M6. The route stage's
extraction (``report_check_types`` at SS on ``5_route.spef``) gives 63
slew misses, all of them channel 1 repeater inputs but one, the worst
520.8 ps against 320 (e15 after its ECO stage: 77, worst 621.5 ps).

The global router makes that choice, and makes it without any other net
present. Scratch runs of ``global_route`` on e16's ``4_cts.odb`` (probe
scripts, not kept), with every net but the 2,048 first segments removed:

=================================================  ==========================
Variant                                            M6 over the tiles / elsewhere
=================================================  ==========================
flow's settings (M2-M5 0.25, M6-M7 0.10)           187 / 1,880
special wires (the supply grid) removed            329 / not counted
M6-M7 adjustment 0                                 488 / 1,567
M6-M7 0, M2-M5 0.60                                596 / 1,614
=================================================  ==========================

(counts are nets a 10 um band of y, summed over the bands, so a net may
count in more than one.) The routing resources analysis explains it: with
the tiles in place the global router gives M6 1,848,168 track-gcells, and
with the sixteen tile instances removed 2,695,212. The tiles take 847,044
of M6's capacity, 55% of what lies over them, although their abstract
obstructs only M1 to M5; M7 keeps all of it (2,718,489 both ways). Over a
tile the router therefore sees about 4 M6 tracks a 0.57 um gcell instead
of 8.9, 3 after the 10% adjustment (the "capacity:3" gcells of the
congestion reports), against 544 first segments for 104 gcell rows a tile
row; it sends the rest through the channels and strips, where M2 and M4
add their tracks, and the detailed router follows its guides. The
supply grid's M6 landings over a tile (168 of 0.054 x 0.21 um) are not
the cause. Why the router takes the tiles' M6 was not found in this run.

7 No reserve on M6 and M7
=========================

A full global route of e16's ``4_cts.odb`` with the flow's settings but no
reserve on M6 and M7 (``set_global_routing_layer_adjustment M6-M7 0``;
scratch script, 4 threads, outside the flow) gave:

===========================================  ===============  ==================
Figure                                       e16 (0.10)       no reserve (0)
===========================================  ===============  ==================
overflow after ten congestion rounds         30               0
first segments on M6 over tile column 0      about 280        1,083 of 2,048
channel 1 inputs over 320 ps (estimates)     --               3, worst 371 ps
setup / hold, global-route estimates         -53.1 / -33.9    -43.7 / -17.5
===========================================  ===============  ==================

(e16's count is read from its ``5_1_grt.odb`` guides, M2, M4 or M6 guides
over the middle of tile column 0 inside each tile row: 271.) A further
trial that also took 60% of M2 and M4 away in the gaps between tile rows
and in the north strip pushed 1,479 segments over the tiles but left 31
channel 1 inputs over 320 ps and setup -114.7 ps, since the channel rows'
own nets then detoured, and was not taken. Commit 2efa803 sets the
reserve to 0 in grt.tcl and in the ECO stages' incremental routes.
This was decided at global route only.

Run e17 is that flow's global-route stage (``make`` with commit 2efa803,
``-o`` on e16's stages up to the tree stage, whose inputs are the same at
both commits), in the project's main build folder beside e16:

===========  ========  ========  =======  =========  ========  ==================
Stage        WNS (ps)  TNS (ps)  Hold FF  Cell area  Overflow  Clock (SS, late)
===========  ========  ========  =======  =========  ========  ==================
5_1_grt      -43.7     -552.4    -17.5    67990      0         577.8 / 98.0 ps
5_2_grt      -1.6      -1.9      -19.8    68004      0         577.9 / 98.1 ps
===========  ========  ========  =======  =========  ========  ==================

against e16's -52.4 ps at 5_2_grt, where the far broadcast was the worst
path; e17's worst paths after repair are in the output queue, the ring
and the requantizer (-6.8 ps and less). Once e16 was stopped (section 3), e17's detailed route ran alone
(``make`` with ``-o`` on the stages before it; 57 minutes, 0 violations,
16,828 violations after the first pass against e16's 20,010):

=====================================  ====================  ====================
Figure, at SS on the route's SPEF      e16                   e17
=====================================  ====================  ====================
setup WNS / TNS                        -36.3 / -125.5 ps     -30.3 / -553.4 ps
hold WNS at FF                         -36.4 ps              -19.5 ps
slew misses (limit 320 ps)             63, worst 520.8 ps    10, worst 337.0 ps
clock, flow's table (late)             606.7 / 132.6 ps      605.9 / 128.7 ps
=====================================  ====================  ====================

The slew figures are ``report_check_types -max_slew -violators`` on each
route's extraction (probe script, not kept). e17's ten misses are three
channel 1 inputs (``act_data_q[103]``, ``[79]`` and ``[89]``, 325 to 337
ps) and seven fan-out copies of ``u_requantizer.g_shift[10].total[4]``
and ``[5]`` (320.1 to 325.9 ps), all of a size that the fix stage's
in-place resizes have mended before. e17's worst setup paths run from the
requantizer's rounding registers into the output queue (-30.3 ps), not
through the broadcast, which no longer appears among the worst paths.
``serow_mxu_e17_route.png`` is e17's route, M1 to M7 (scripts/layout_png.py
on a stream of the route's DEF, cells left empty): M6 (violet) now runs
across the tiles. After CI, e17's ECO stage was started in the session's
last hour; it had not finished when this record was written, and its
result is not recorded here. The fix and hold stages and the sign-off
were not run.

8 Not done, and next
====================

- No engine with tile t10 has been signed off, and no clean ``make
  signoff`` has run to its end since release 1.0. The next one is of the
  current commit (no M6 and M7 reserve), about five and a half hours with
  the tile's sign-off beside the engine's flow.
- The fix stage's own route cost 21.5 ps of setup and 33.6 ps of hold on
  paths the ECO stage had met (section 3), and the hold stage's clearing
  after a pin without access point cleared a scan-enable branch and
  started its route again from 20,322 violations. Both repeat code of the
  ECO stage and were not changed.
- The die area goal stays open (section 1); with no reserve on M6, the
  channels might go back to 10 um, which was not tried.
- Why the global router takes 55% of M6 over a block whose abstract
  stops at M5 was not found.

==================================================================
Engine runs e11 to e15: broadcast, strip window, tile model, clock
==================================================================

Runs e11 to e15 work on the misses that run e10 left in the project's own
flat checks, in the order of the specification's operand-path and clock
sections: the broadcast, the port paths and the strip window, the tile's
budget and view, the mul/tree cut, and the clock. The tile runs t9 to t10
that they use are recorded in tile_cut.rst and tile_model.rst. Figures are
the flow's own reports at SS on the stage's own parasitics (placement
estimates at the tree stage, global-route estimates at 5_1_grt and
5_2_grt) unless named otherwise. Clock figures are late arrivals from the
clock table that each stage now writes (``top_clock_report`` in
flow/top/session.tcl): a tile's flops count at its pin's arrival plus the
view's tree at the pin's slew, derated by 5% as flat timing reads it. None
of these runs was routed to the end or signed off, so no figure here is a
sign-off or flat-check figure.

1 Runs
======

=====  =========  =======  ====================================================================
Run    Flow       Tile     What changed, and how far it ran
=====  =========  =======  ====================================================================
e11a   --         t8       channel repeaters added by a pass of their own (not committed);
                           stopped at the tree stage (seven stages to the far tile)
e11b   135e262    t8       one repeater a channel in the strip code, scan-enable tree, strips
                           33 ps before the flat mean; to 5_2_grt
e11c   (trial)    t8       clock target from the tiles' own arrival (trial); tree stage only
e12    aa13a8b    t10      the cut tile, BUFx6f channel repeaters, scan branches buffered; to
                           5_2_grt, detailed route stopped at 90% of its first pass
e13    7a4e64d    t10      strip feed lines through the channels, early flops padded; to 5_1_grt
e14    8c003dd    t10      free-sink trees fed from the trunk (trial); to 5_1_grt
e15    f6a6ec9    t10      e13's flow, built by ``make top`` from the tree stage on
=====  =========  =======  ====================================================================

Commit 9f9660d later wrote the advance's gate-only condition as one test
again, without changing what it does; it changes the tree stage's stamp,
so ``make top`` builds e15's stages from the tree stage on again unless
told otherwise.

Runs e13 and e14 ran the tree and global-route scripts by hand in a
second checkout on e12's placement (same commit's scripts, same inputs),
so that e12's detailed route could go on beside them.

2 Broadcast
===========

Run e10's far-pair broadcast had one repeater between the strip and the
far channel and none in the last one. The strip code
(flow/top/clone.tcl) now puts a repeater in every channel that a copy's
broadcast crosses, level with the strip's end of it, and each repeater
drives the pins of the tile after it. The first attempt (e11a) added the
repeaters in a pass of its own behind the clone code's ``_middle`` and
``_far`` repeaters, which gave seven stages to tile (3, 3) (441.7 ps at
placement, ideal clocks) and was dropped.

On e11b's global route the BUFx4f channel repeaters took 114 to 129 ps a
stage (70 to 80 ps at placement), so they are BUFx6f from e12 on. In e12's
placement the chain to tile (3, 3) read:

::

    act_data_q[1064]_reg_strip_1_channel_1/Y (BUFx6f)   13.2 fF   70.1 ps   181.5
    act_data_q[1064]_reg_strip_1_channel_2/Y (BUFx6f)   13.8 fF   62.9 ps   244.3
    act_data_q[1064]_reg_strip_1_channel_3/Y (BUFx6f)    1.7 fF   52.3 ps   296.6

The worst tile-pin slew at SS was 108.5 ps (tile (3, 0), placement
estimates); no routed figure exists yet. The strip registers' scan
branches: in e11b's placement 36 chains took their next scan input 10 to
80 um from a strip register, which put its clock-to-output at 128 ps
against about 70; from e12 on such a branch gets a buffer beside the
register (37 in e12).

The scan enable is a tree built by location in the place stage
(flow/top/fanout_tree.tcl), at most 24 loads a buffer: 546 buffers in three
levels in e12's placement, and ``make check-floorplan-top`` on that
placement reads the deepest chain of repeaters from ``scan_en`` to a scan
flop as 10, against 132 in e9 and e10.

At e12's global route the worst path is no longer the broadcast but the
drain's column select (``result_load_reg`` to a ``drain_column[1]`` copy in
the north-west, -114.0 ps at 5_1_grt, -58.3 ps after the stage's repair),
where e11b's worst was the broadcast into tile (2, 3) (-94.1 ps at
5_2_grt, three BUFx4f stages of 114 to 129 ps).

3 Port paths and the strip window
=================================

The tree stage now balances the strip groups to their own goal, their
latest flop 36 ps before the mean of every flop, the tiles' included
(``htree_strip_goal`` in flow/top/htree.tcl), and the ECO stage's strip
trim counts from that mean. The strip registers are found by connection:
every flop that drives a tile's act_data or wgt_data pin through
repeaters (3,168, the weight registers in ``u_input_stage`` among them).

Hold buffers by class (scripts/checks/hold_classes.tcl on 4_cts.odb):

=====  ======  =========  ===========  ==========  =====  ======
Run    port    broadcast  tile output  top to top  scan   total
=====  ======  =========  ===========  ==========  =====  ======
e9     --      --         --           --          --     17,165 (tree stage, record top_e9.rst)
e11b   6,341   0          0            2,059       6,165  14,565
e12    6,302   0          0            1,269       4,993  12,564
e14    5,939   0          232          1,383       5,135  12,689
=====  ======  =========  ===========  ==========  =====  ======

The port class stays near 6,000 although the strips now lead at SS. Traced
on e12's tree stage at FF (``act_data[100]`` into ``act_data_q[100]_reg``):
the input delay counts from the register nearest the top's mean, a
requantizer LFSR register whose clock arrives at 301.5 ps (early), while
the strip register's arrives at 321.8 ps (late). At FF the strip is 20 ps
behind that register, not ahead, since its path holds more delay pads and
feed wire, which scale less than the H-tree's cells from SS to FF. The 5%
derates on about 300 ps of clock, with no common-path credit for a port
path, add about 30 ps, and the hold check then needs about 55 ps where the
port path gives 11 ps: four BUFx2 a bit. Most of the class goes only with
the strips about 35 ps ahead of that register at FF, which is about 55 ps
at SS, over the 50 ps port-register window. Not fixed.

The scan class was sampled on e14's tree stage (every tenth of 5,053
buffers): 184 of 505 lie on chain hops inside the requantizer, 66 inside
the output queue and 57 from the configuration ring to the top's own
registers; the capture flop's clock arrives a median 5 ps after the
launching one's (from 33 ps before to 80 ps after). A scan input then
needs the hold uncertainty, the flop's scan-input hold and the derates on
the clock paths that the two flops do not share. Not fixed; ordering the
chains by clock leaf, so that each hop shares most of its clock path, was
not tried.

4 Tile budget and view
======================

The tile's operand budget is 400 ps (-max) and 0 ps (-min) from run t9 on:
run e10's far-tile arrival, about 380 ps with strip registers up to 50 ps
late (past the late end of the new window), plus 20 ps. It has not yet
been measured again on a routed engine.

Cause of the 44 ps: the views were written at one input slew, so every
setup and hold arc was a scalar, read at the slew that views.sdc gave the
pins while the far tile's pins saw up to 319 ps in e10. Cause of the 48 ps
of clock: the flow's report added the view's clock tree path underated
(161.7 ps at SS; 169.8 ps with the 5% late derate) and written at 0 ps of
clock slew, where the H-tree gives the tile pins 58 to 65 ps (about 12 ps
more flat); the rest is the top tree's own widening when routed. The
views are now tables over a transition grid (tile_model.rst), and on run
t10 ``make check-tile-model`` passes at SS and FF: clock insertion within
0.4 ps of flat over clock slews of 20 to 100 ps, input setup and hold
slack within 1.9 ps over data slews of 30 to 320 ps. Output hold is not
judged and is up to 7.8 ps optimistic (a clock-to-output arc holds the
latest path only).

5 The cut
=========

The stage table of the tile alone failed on t8 (spread 138.9 ps) and, with
the 400 ps budget, on the old cut at placement (217.4 ps, t9). The mul
stage now ends after each product's own compression (tile_cut.rst). On
routed tile t10: mul +64.0, tree +76.8, acc +96.9 ps, spread 32.9 ps
(``make check-stages-tile``, PASS), 1,106 flops, cell area 2,021.8 um2,
outline 59.40 um. The engine's outline follows: 281.826 x 342.900 um,
96,638 um2 against the 95,000 um2 goal (listed in signoff/pending).

6 Clock
=======

=====  ============  =========  ======  =============  =============
Run    Stage         Insertion  Skew    Strips         Tiles' latest
=====  ============  =========  ======  =============  =============
e11b   tree stage    585.2      96.0    489.2 - 509.9  544.2 - 564.1
e11b   5_2_grt       645.2      168.7   476.5 - 549.6  523.9 - 589.2
e11c   tree stage    661.8      219.3   529.9 - 554.1  545.5 - 568.3
e12    tree stage    624.2      220.6   488.8 - 529.0  552.3 - 574.4
e12    5_2_grt       603.6      206.2   482.6 - 597.6  527.6 - 595.9
e13    tree stage    627.1      132.7   494.4 - 517.6  551.9 - 572.5
e13    5_1_grt       600.5      118.3   486.8 - 526.1  528.0 - 569.7
e14    tree stage    594.9      94.6    500.3 - 519.9  554.5 - 574.8
e14    5_1_grt       619.3      135.4   488.8 - 552.0  530.1 - 607.5
e15    tree stage    627.8      129.1   498.6 - 518.3  552.9 - 573.2
e15    5_2_grt       609.4      127.3   486.4 - 535.2  527.8 - 605.7
=====  ============  =========  ======  =============  =============

The tree stage of e12 put 40 header exponent registers (``ctl_exp_a``,
``ctl_exp_w`` and their copies) 110 to 150 ps ahead of the target, since
the balance looked them up by their names without the database's escapes
and padded none; mended in e13. On e12's global route the strip feeds
spread the strips over 115 ps: each feed crossed tile column 0 on M6,
beside the broadcast's 544 nets a tile row, with no repeater over the
tile, and one such segment took 72 to 86 ps. From e13 a feed line takes
the L with less of its length over macros (the row channel, then the
strip) with repeaters every 40 um, and the strips spread over 39 ps at
global route.

Two trials went back out. With the target at the tiles' own arrival
(e11c, 454 ps against 530) the balance moved 71 groups onto feed lines
from the trunk, which came later than before. Feeding the free-sink trees
from the trunk (e14) cut the tree stage's skew to 94.6 ps, but at global
route those lines were slow and the skew read 135.4 ps. Still open: the
column-0 tiles' clock pins arrive 30 to 80 ps after the others at global
route (e15: 382.7 to 412.1 ps against 334.3 to 382.3). Traced on e15's
5_1_grt to tile (2, 0): the quadrant leaf's net runs from the column
channel beside tile column 0, where the broadcast's first channel
repeaters stand, to the tile's clock buffer 34 um west, and takes 70 ps
of wire on M6 and M7 (the buffer's own stage is 25 ps at placement); the
tree stage had padded that tile by one BUFx2 (53.7 ps) on placement
estimates. The balance still works on placement estimates, not on
routed clock nets.

7 Flat checks on e15's route
============================

Run e15's detailed route (5_route, 0 router violations; setup -89.2 ps,
TNS -470.1 ps, hold -29.1 ps on its own extraction) was taken through the
finish script in a second checkout, without the ECO stages, and
``signoff run --only parasitics`` (PASS) extracted it; the flat checks then
read that extraction with tile t10's sign-off netlist and parasitics. These
are figures before any ECO, not a sign-off.

=============================  =====================  ===================================
Check                          e15, routed            e10, signed-off database
=============================  =====================  ===================================
flat clock insertion, SS       643.6 ps               633.1 ps
flat clock skew, SS            158.7 ps               140.9 ps
stage table, mul               -69.5 ps               -34.1 ps
stage table, in, tree, acc     +154.4, +76.8, +96.8   +93.8, +201.8, +101.9 ps
stage table, spread            166.3 ps               235.8 ps
flat setup, func, SS           -89.2 ps               -34.1 ps (after its ECO stages)
flat hold, func, SS and FF     -29.1 and -29.5 ps     -0.7 ps at FF (after its ECO stages)
shift mode, SS                 pass                   pass
=============================  =====================  ===================================

The flow's own figures on the same database agree with flat timing: its
clock table read 644.2 ps and 159.3 ps, and its worst setup path, -89.2 ps
in the sequencer (``pending_w_reg`` to ``event_exp_above_reg``), is the
flat worst too. With the views over a transition grid, what the flow
repairs is what the flat checks judge.

The mul miss is the far tile's broadcast, traced flat
(``act_data_q[1003]_reg_strip_1`` into tile (3, 3)):

::

    clock at the strip register                      568.4 ps  (capture flop 465.1 ps)
    act_data_q[1003]_reg_strip_1_drive/Y (INVx3)     50.5 fF   278.3 ps slew    87.4 ps
    act_data_q[1003]_reg_strip_1_channel_1/Y         24.0 fF                   185.1 ps
    act_data_q[1003]_reg_strip_1_channel_2/Y         32.1 fF                    95.4 ps
    act_data_q[1003]_reg_strip_1_channel_3/Y          1.3 fF                   131.0 ps
    tile pin to mul register (tile's own logic)                                362.4 ps

Two causes stand out. The strip register is clocked 103 ps after the
capture flop: its gate's feed line took 53 and 58 ps of wire on the route
and a pad that the tree stage had added on placement estimates. And the
detailed router again took the segment from the strip across tile column
0 the long way: 50.5 fF where about 13 fF was placed, and the channel
repeater behind it then sees 278 ps of slew. Each of the four act copies
a bit crosses tile column 0 on M6, 544 nets a tile row, and with the
clock and the via stacks of the grid that row's M6 is close to full. The
repeater in every channel bounds each segment but does not stop the
detour. Not fixed in this record.

The picture of that database, M1 to M7 (serow_mxu_e15_route.png, written
by scripts/layout_png.py from a stream of the scratch finish), shows M7
(teal) covering the tiles of columns 0 to 2 almost solid, and column 3
and the channels beside it far lighter: the vertical detours of the
broadcast and the results pile up over the west and middle of the grid.
The routed tile t10 is mxu_tile_t10.png.

8 Not done
==========

- Run e15's ECO stage was stopped by the kernel's out-of-memory killer in
  its detailed route (29.2 GB), while the scratch flat checks and a CI run
  ran beside it; it was started again alone and gave, on its own
  extraction, setup -9.8 ps (TNS -129.0 ps, a requantizer scale copy),
  hold -2.9 ps and 0 router violations, with the clock table at 645.6 ps
  of insertion and 159.9 ps of skew. Its fix stage was stopped the same
  way in its route (29.4 GB), beside a second CI run. A plain ``make top``
  then began again from the tree stage, since 9f9660d had changed its
  stamp, and was stopped before it wrote anything; the fix stage was
  started again alone with ``-o`` on e15's earlier stages. The fix, hold
  and trim stages had not finished when this record was written. No engine with tile t10 was
  signed off within this record, and e10's figures in signoff/pending
  stand for the release.
- The fix stage, started once more alone in the next session, read 77
  slew misses at SS on the ECO stage's extraction
  (``reports/5_fix_electrical_before.txt``), the worst 621.5 ps at
  ``act_data_q[981]_reg_channel_1/A`` against 320. Its in-place resizes
  (136 inverters, mostly INVx3 to SLVT) left the worst of them at 572 ps,
  so e15 could not pass sign-off's slew check, and the stage was stopped
  in its detailed route. Read from ``5_eco.odb`` (a probe script, not
  kept): the first segment of ``act_data_q[981]``, strip driver at
  (3.4, 99.9) um to the tile (3, 0) pin at (12.0, 100.2) and the channel 1
  repeater at (74.6, 98.6), is routed over x 1.8 to 93.7 and y 59.3 to
  130.0 um: 64.6 um on M2, 71.0 on M3, 23.2 on M4, 8.7 on M5, 34.7 on M6
  and 69.4 on M7, 100 vias, 51 fF and 7.55 kohm of segment resistance in
  the SPEF, against about 72 um straight. ``act_data_q[1011]`` is the
  same (67 um M2, 78 um M3). The capacitance of these nets is the same in
  ``5_route.spef`` and ``5_eco.spef`` (51.6 and 51.0 fF), so the detour is
  the route stage's, not the ECO's. The global route's overflow
  (``reports/5_congestion_final.rpt``) lies at the east edge of tile
  column 0 (gcells of capacity 3 at x 69.5 to 70.7 um) and in the
  channel row and north strip above tile row 0, all of it these
  segments: every via down to a channel repeater must stand in the 10 um
  channel, beside 544 repeaters a tile row. Run e16 widens those channels
  to the plan's 12 um and the west strip to 14 um (runs/top_e16.rst),
  and found the larger cause there: the global router takes 55% of M6
  over each tile and so sends most first segments through the channel
  rows between tile rows (top_e16.rst, section 6).
- The clock nets are not routed ahead of the signal nets with a
  non-default rule, and the balance is not computed on routed clock nets.
- The flat hold miss of e10 into ``u_drain.d1_result[111]_reg`` was not
  worked; the tile view's output hold stays optimistic by up to 7.8 ps.
- The latest arrival and slew at each tile column's pins on routed
  parasitics, and the tile budget derived from them, wait for a routed run.

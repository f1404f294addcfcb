=====================================
Engine run e4: first routing attempt
=====================================

Run e4 took the clock-tree database of run e3 (with the flow of commit
9b2278b) into global and detailed routing on M1 to M7. It was
ended during the first detailed-routing round.

Global route
============

Global routing ended with overflow on M6 and M4, the layers that carry the
activation broadcast west to east over the tiles and the top's own
horizontal wiring:

::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              813472        329152           40.46%             7 /  0 / 577
    M3             1024503        395309           38.59%             1 /  2 / 42
    M4              811971        329819           40.62%             4 /  1 / 1994
    M5              758528        181082           23.87%             2 /  2 / 72
    M6             1049133        323402           30.83%             5 /  1 / 7137
    M7             1589876        223081           14.03%             1 /  2 / 61
    Total          6047483       1781845           29.46%            20 /  8 / 9883
    [INFO GRT-0018] Total wirelength: 1171042 um

The flow's timing after global routing read setup -113.8 ps and hold
-114.5 ps at its corners (``build/serow_mxu/reports/summary.txt``), against
-72.7 and -64.4 ps after the clock tree.

Detailed route
==============

Detailed routing was started with that overflow, which the flow's rule
(route only without overflow) advises against, to learn how far the engine
is from a routed database. Its first iteration reported:

::

    Completing 10% with 0 violations.
    Completing 30% with 11070 violations.
    Completing 60% with 20299 violations.
    Completing 90% with 27458 violations.
        elapsed time = 00:17:11, memory = 28372.23 (MB).

The violations rose through the round, so routing was not converging, and
the run was ended there without a routed database.

Diagnosis and next fix
======================

The overflow sits on M6 over the tile grid. The usage of M6 is only 31%
on average, so the shortage is local: the 1,088 activation nets of the four
tile rows must cross the tiles within each row's height, and the M8/M9
mesh reaches the tiles' M5 straps through via stacks that block M6 and M7
tracks in every tile. The next run should first read the congestion map
over the tiles, then widen the via-stack pitch over the tiles or move the
stacks into the channels, and spread the activation pins of each tile row
over its full height, before detailed routing is started again.

Not run
=======

No routed database, GDS, SPEF or Liberty view of the engine exists from
this session, so the engine's sign-off, flat timing, IR drop, DRC and LVS
were not run.

=====================================================
Engine run e5: via stacks, fan-out splitting, routing
=====================================================

Run e5 was built by make from a fresh clone (flow of commits f9bff1a and
ec23253) through global route, and ended during the repair that follows
it.

Congestion
==========

The overflow of run e4 was read from its congestion report, binned by
location. It sat under the M8 straps over the tiles and SRAMs, in gcells
whose M6 capacity was 0 or 3 tracks, and at the SRAM pairs of the south
band, where M6 is the only horizontal layer. Each M5-to-M8 via stack had a
full cut array, which fills the 1.6 um height of its M8 strap on M6 and M7.
Four global routes of run e4's clock-tree database compared the causes:

======================================  ========  =====
Change                                  M6        Total
======================================  ========  =====
none (run e4, three rounds)             7,137     9,883
M6 and M7 reserve 0.10, three rounds    4,669     5,653
stacks of three cut rows, three rounds  2,332     4,172
both, ten rounds                        110       188
stacks of three rows, reserve 0.15      --        945
======================================  ========  =====

The stacks were limited to three rows, the M6 and M7 reserve set to 0.10
and the rounds to ten. Run e5's own global route then gave 428 overflows
(M6 278, M4 93), 1,266,281 um of wire.

Register loads
==============

Read over every register rather than the input, control and reset groups
only, the loads check found 56 registers of the engine above 24 loads. The
place stage now splits each by location (58 on run e5, where a copy raised
its driver above the limit in turn, so the search repeats).

Timing at global route
======================

::

    4_cts        setup_wns    -72.6  setup_tns    -1873.1  hold_wns    -60.5
    5_1_grt      setup_wns   -517.2  setup_tns   -48511.8  hold_wns   -273.1

    ss  top flops 13342   474.8 ..  813.6 ps   tile flops  16   515.5 ..  565.2 ps   insertion  813.6  skew  338.8

On placement parasitics the flops' clock arrivals spread from 442 to 557 ps;
on global-route parasitics from 475 to 896 ps. Two nets made most of the
difference. The H-tree's centre buffer fed eight early taps up to 250 um
away through one net of about 500 um, and the stage of each tap grew from
95 to 185 ps. The requantizer had spilled out of the south band into the
channel beside tile (3, 3), and its gate trees' mid-level nets, 130 um
long, grew from 82 to 295 ps. Design and setup repair on the incremental
route had not finished the first of 81,471 nets after 15 minutes, and the
run was ended.

Next run
========

The south band is 18 um taller, each early tap is fed by repeaters every
60 um from a buffer beside the centre, early flops are padded on
global-route parasitics, and only hold is repaired on the global route.

====================================================
Engine run e6: taller south band, repair after route
====================================================

Run e6 was built by make in the same clone from the floorplan on (flow of
commit 847de5c and its route-stage fixes), with the functional mode's false
path from the compute scan inputs (commit 07a0975).

Placement and clock tree
========================

With the south band 18 um taller (outline 273.186 x 334.260 um) the drain
and requantizer stay out of the channels, and placement met timing:

::

    3_1_gpl      setup_wns     -9.4  setup_tns       -9.4  hold_wns    -11.5
    3_place      setup_wns     10.8  setup_tns        0.0  hold_wns     -2.4
    4_cts        setup_wns    -22.4  setup_tns     -118.2  hold_wns    -59.5

    ss  top flops 13343   489.6 ..  589.1 ps   tile flops  16   527.7 ..  540.4 ps   insertion  589.1  skew   99.5

The 45 early taps of the H-tree are now fed by repeaters from beside its
centre, and global routing gave 97 overflows. On its parasitics:

::

    5_1_grt      setup_wns   -233.4  setup_tns   -27135.0  hold_wns    -83.7
    ss  top flops 13343   500.4 ..  614.1 ps   tile flops  16   528.6 ..  543.1 ps   insertion  614.1  skew  113.6

Route stage attempts
====================

The route stage was started five times on the same clock-tree database:

* Parasitics cannot be estimated from the global route once its
  incremental mode has begun (EST-0005).
* Padding every flop more than 60 ps early on global-route parasitics added
  14,744 delay buffers, and repair after those odb edits inside the
  incremental route stopped with EST-0104. The padding was removed; skew is
  left to the clock stage's group balancing.
* With repair outside the incremental route, as the stock flow does it,
  design repair inserted 70 buffers in 45 nets, and setup repair took 15
  minutes from -244.6 to -162.9 ps and from 516 to 18 failing endpoints. The
  worst endpoints are the enables of the activation clones' clock gates,
  fed from act_valid through the port budget and clocked ahead of their
  flops. Hold repair then had not finished its first pass over 3,351
  endpoints after 18 minutes and was ended.
* With design and setup repair only, the incremental route that follows
  them stopped with GRT-0116 (97 overflows), since it was not allowed to
  end with congestion.
* The final attempt repairs design only on the global route and lets the
  incremental route end with its overflow, for the detailed router.

Detailed route
==============

The final attempt routed clean in 14 iterations (1 h 8 min on 8 threads,
31 GB at its peak); the route stage took 80 minutes in all:

::

    violations by iteration: 29312 6219 4761 737 299 248 198 182 139 98 8 7 7 0
    Total wire length = 996494 um.

    5_2_grt      setup_wns   -267.8  setup_tns   -24180.3  hold_wns    -83.7
    5_route      setup_wns   -315.9  setup_tns   -52419.1  hold_wns    -94.1   (extracted)

    ss  top flops 13343   497.0 ..  630.8 ps   tile flops  16   525.9 ..  566.9 ps   insertion  630.8  skew  133.8
    ff  top flops 13343   285.1 ..  388.0 ps   tile flops  16   320.7 ..  355.9 ps   insertion  388.0  skew  103.0

The routed engine's picture, M1 to M7, is runs/serow_mxu.png. Its
sign-off is recorded in runs/top_signoff.rst.

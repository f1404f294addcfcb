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

=====================================
Engine runs e2 and e3: clock tree
=====================================

The clock stage builds a scripted H-tree from the clock pin at the middle
of the south edge, north in a channel to the grid centre and out through
the channels to the sixteen tile clock pins, with taps for the top's
register groups, and then runs the tree builder only below the taps.

Result
======

The arrival report of the stage (``build/serow_mxu/reports/4_cts_clock.txt``)
read as follows:

::

    ss  top flops 12853   326.6 ..  721.4 ps   tile flops  16   422.0 ..  431.5 ps (tile tree 164.6)   insertion  721.4  skew  394.8
    ff  top flops 12853   209.8 ..  474.6 ps   tile flops  16   272.4 ..  281.0 ps (tile tree 101.4)   insertion  474.6  skew  264.7

The tiles are balanced to within 10 ps, but the top's flops spread over
395 ps. The deepest are the input-register clones behind their clock-gate
copies: a path to one of them runs through the H-tree to its tap (263 ps),
four levels that the tree builder put below the tap (147 ps), the ICG
(88 ps) and three more levels below the gate (83 ps). The tree builder does
not balance those gated branches against the ungated flops of the same tap.
Hold repair then added 18,401 buffers and still ended at -322 ps, and setup
fell to -195 ps. The stock tree builder without the H-tree was worse: 908 ps
of insertion and 407 ps of skew.

Next fix
========

Feed every clock-gate copy straight from its H-tree tap, build trees only
below the gate outputs and the ungated groups, and delay the ungated
groups' taps so that the top's flops arrive near the tiles' 425 ps.

Run e3
======

Commit 7fbe128 applied that fix: every clock-gate copy is fed from a buffer
beside it on its tap instead of a built tree, the latest gates moved up to
the trunk, and the early groups and leaves were padded with delay buffers
placed by script. The arrival report then read:

::

    ss  top flops 12853   410.4 ..  545.4 ps   tile flops  16   510.3 ..  526.1 ps (tile tree 164.6)   insertion  545.4  skew  135.0
    ff  top flops 12853   273.4 ..  351.2 ps   tile flops  16   315.9 ..  330.2 ps (tile tree 101.4)   insertion  351.2  skew   77.7

The table compares the two runs at SS.

=====  ==============  ==========  ==========  =========
Run    Insertion (ps)  Skew (ps)   Setup WNS   Hold WNS
=====  ==============  ==========  ==========  =========
e2     721.4           394.8       -195.2      -322.1
e3     545.4           135.0       -72.7       -64.4
=====  ==============  ==========  ==========  =========

Insertion now meets its limit of 590 ps. Skew was still 35 ps over the
100 ps limit at SS, from two flops hung on inner tree buffers; commit
9b2278b pads them before global routing. The flow's arrival report gave the
figures below (tile flops include the tile Liberty's 164.6 ps tree).

=======================================  ===========  =======  ===========  =======
State                                    SS insert.   SS skew  FF insert.   FF skew
=======================================  ===========  =======  ===========  =======
e2, before                               721.4        394.8    474.6        264.7
e3, gates fed beside their taps          545.4        135.0    351.2        77.7
e4, two stray flops padded (placement)   545.4        77.6     351.9        66.0
e4, global-route parasitics              589.6        134.3    414.8        121.4
=======================================  ===========  =======  ===========  =======

Both targets hold on placement parasitics, but the padding was computed from
placement estimates: on global-route parasitics insertion is 0.4 ps under
its limit and skew misses by 34 ps, so the padding has to be redone on
routed parasitics. The worst setup paths after the tree are ``act_valid``
to the clock-gate enables: the gates now get their clock about 150 ps
before the mean flop arrival against which the 500 ps input budget is
counted, a conflict between the port budget and the gates rather than a
fault of the tree. Hold repair at the tree stage was capped at 15% of the
cells and stopped at 11,437 buffers (RSZ-0060); at 40% it inserted 20,590
and legalization then failed beside tile (3,3).

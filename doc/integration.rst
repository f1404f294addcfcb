===========================
Serow-MXU integration notes
===========================

1 Clocks
========

``clk`` comes from the die's compute clock spine, which the feeders and the
consumer tap as well, so every port budget is taken against the mean clock
arrival. The engine's insertion from its ``clk`` pin to any flop is at most
590 ps, and the feeders and the consumer budget their interfaces against
it. ``ring_clk`` runs at 100 MHz and is asynchronous to ``clk``. In the
shift mode both clocks run at 100 MHz with ``scan_en`` and ``test_mode``
high.

2 Reset sequencing
==================

The integration resets the engine and its consumer together. The sequence
after power-up is given below.

1. Assert ``rst_n`` for at least 64 ``clk`` cycles and ``ring_rst_n`` for
   at least 8 ``ring_clk`` cycles and 64 ``clk`` cycles. Both clocks should
   run, and the order of release is free.
2. Wait for ``out_active`` to rise. Beats, headers and credits are accepted
   from the first cycle in which it is high.
3. Program the ring as in section 5 from the 4th ``ring_clk`` edge after
   ``ring_rst_n`` rises, and issue the update only after ``out_active`` has
   risen, because a copy is never made while the compute side is in reset.
4. Wait at least 8 ``clk`` cycles after the update before the first pass.

A compute reset alone returns the live configuration to its reset values,
so software repeats the update afterwards. A ring reset alone keeps the
live configuration.

3 Feeders
=========

Each feeder sends its header no earlier than the cycle of the previous
pass's last beat and no later than the cycle before the first beat of its
own pass. The activation feeder sets ``act_hdr_sweep`` in the header of
pass 0 of every sweep and clears it in every other header. A feeder that
never sets it gets the same output while no pass is lost, but after a lost
pass the engine pairs the wrong halves from then on, which no status bit
shows.

4 Consumer credit rule
======================

The engine's credit count is 0 after a compute reset. The consumer must
follow the rule below.

1. When it sees ``out_active`` rise, it forgets every credit it gave before
   and grants one credit for each entry it has free, 1 to 15 in all, at one
   per cycle from the first cycle in which ``out_active`` is high.
2. It then returns one credit for each entry it frees.
3. It never grants its depth again on its own reset while ``out_active``
   stays high.

Because the inputs cannot be stalled, a consumer that holds back credits
for longer than the 4-entry output queue can absorb loses output blocks,
which sets ``out_drop``.

5 Ring programming
==================

The engines of the die are daisy-chained from ``ring_in`` to ``ring_out``,
285 bits each. A value is written by shifting the last engine's bit 0
first and the first engine's bit 284 last, then asserting ``ring_update``
for one ``ring_clk`` cycle, which all engines take at once. The status
field of a write holds 1 for each status bit to be cleared and 0 elsewhere.

Status is read by one ``ring_capture`` cycle followed by shifts, the last
engine's bit 0 leaving first. The configuration fields then show the
shadow, which is the last value written. A new update must wait at least
8 ``ring_clk`` cycles and 8 ``clk`` cycles after the previous one,
otherwise it is dropped and sets ``update_lost``. After a sequence of
updates, software reads ``update_lost`` once to confirm that none was
dropped.

6 Scan
======

The engine has 20 scan chains on ``scan_in`` and ``scan_out``. Chains 0 to 7
run through the tile columns, chains 8 to 18 through the top's compute
registers and chain 19 through the ring registers. Each chain lies in one
clock domain. During shift ``scan_en`` and ``test_mode`` are high, which
enables every clock gate and selects the raw resets, and both clocks run at
100 MHz. The reset synchronizers are the only flops off the chains.

7 Hand-off views
================

The tile's flow writes the views below, which the engine's flow reads.

=============  ==================================================================
View           Contents
=============  ==================================================================
GDS            final layout (views/mxu_tile.gds)
LEF            abstract with pins, obstructions and supply pins (views/mxu_tile.lef)
Liberty        timing models at SS, TT and FF (views/mxu_tile_*.lib)
netlist        final Verilog netlist with the scan chains (final.v)
DEF            routed placement and wiring (final.def)
SPEF           extracted parasitics (final.spef)
SDC            constraints for the func and shift modes (constraints/mxu_tile)
=============  ==================================================================

The engine's flow reaches the clock tree in run e2 and writes no views
yet. Its constraints for the func and shift modes are in
constraints/serow_mxu. Figures that rest on the typical-only SRAM model are
estimates.

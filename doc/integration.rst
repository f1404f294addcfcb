===================================
Serow-MXU: integration of the block
===================================

This document is for the chip integrator who places ``serow_mxu`` and
connects it. It summarizes what the block presents at its boundary and
points to the document that specifies each rule: *Serow-MXU engine
interface* (doc/interface.rst) for ports and protocol, and *Serow-MXU
specification* (doc/specification.rst) for the implementation. Figures
name the run that produced them; runs are listed in runs/runs.rst. The
state of sign-off of each level is in the README.

1 Views
=======

``make handoff`` builds every view of both levels from the final databases
into build/handoff/ (listed below). The engine's views are
written from its own final database, with the tile views that its sign-off
judged.

=================  ===============================================================
View               Content
=================  ===============================================================
GDS                ``serow_mxu.gds``, merged with the tile's GDS and the kit cells
LEF                ``serow_mxu.lef``: outline, pins, obstructions on M1 to M7
Liberty            ``serow_mxu_ss.lib``, ``serow_mxu_tt.lib``, ``serow_mxu_ff.lib``
Netlist            ``serow_mxu.v``, with ``mxu_tile`` as a macro; ``mxu_tile.v`` beside
SPEF               ``serow_mxu.spef`` (the final extraction of the top), ``mxu_tile.spef``
SDC                ``serow_mxu_func.sdc`` and ``serow_mxu_shift.sdc``, one for each mode
=================  ===============================================================

Each Liberty view is written in a session of its own with only its corner
loaded, so the fast view carries the fast clock-to-output and does not hide
hold misses (flow/top/views.tcl). The views are timing models of the
routed block with propagated clocks: setup and hold at each input and
clock-to-output at each output are counted from the block's clock pin. The
SRAM ``fakeram_256x64`` has a single typical view (0.7 V, 25 C), which the
flow reads unchanged at every corner and which sign-off derates by 10%
(specification 5), so every figure that passes through an SRAM pin is an
estimate.

2 Pins
======

The pins lie on three edges, as listed below (specification 7.4).

=======  =====  ===================================================================
Edge     Layer  Pins
=======  =====  ===================================================================
west     M6     ``act_valid``, ``act_data[1087:0]``, ``act_hdr_valid``, ``act_hdr_exp``,
                ``act_hdr_sweep``; the 272 bits of tile row r level with that row
north    M7     ``wgt_valid``, ``wgt_data[543:0]``, ``wgt_hdr_valid``, ``wgt_hdr_exp``;
                the 136 bits of tile column c above that column
south    M7     ``clk`` in the middle, the output group (``out_valid``, ``out_data``,
                ``out_credit``, ``out_active``) on both sides of it, ``rst_n``,
                ``ring_*``, ``scan_*`` and ``test_mode`` at the two ends
=======  =====  ===================================================================

The east edge has no pins. The block uses M1 to M7 for its signals and M8
and M9 for its supply mesh; the integrator's routing may cross the block
on M8 and M9 only between the block's straps, which the LEF shows as
obstructions.

3 Port budgets
==============

Every port is timed against the mean clock arrival at the block's
registers (constraints/serow_mxu/func.sdc, ``at_mean_arrival``): the
feeders and the consumer take their clock from the same spine as the block,
so a budget counts from the spine, not from the block's clock pin.

==========================  ========  ======  ===========================================
Ports                       Max       Min     Meaning
==========================  ========  ======  ===========================================
``act_*``                   500 ps    0 ps    input delay from the feeder's register
``wgt_*``                   450 ps    0 ps    input delay from the feeder's register
``out_credit``              500 ps    0 ps    input delay from the consumer's register
``out_*`` outputs           400 ps    0 ps    output delay to the consumer's register
``scan_in``, ``scan_out``   500, 400  0 ps    as above, timed in both modes
``ring_*``                  5 ns      0 ps    against ``ring_clk`` (10 ns)
``rst_n``, ``ring_rst_n``   0 ps              into the reset synchronizers only
==========================  ========  ======  ===========================================

Uncertainty is 30 ps for setup and 10 ps for hold at each corner. The
block's input registers stand in its strips a few microns from their pins,
so the block spends little of each input budget; the Liberty views give
the exact setup and hold at each pin.

4 Clock
=======

``clk`` (1.0 GHz) enters on the south edge and drives a scripted H-tree to
the sixteen tiles and the top's register groups (specification 6). The
block's insertion from its clock pin to its flops, tiles included, is
limited to 590 ps at SS with a skew within 100 ps; the measured figures of
the current run are in the README's table. The chip's clock tree sees the
clock pin's capacitance in the Liberty view and must meet a slew of 60 ps
at it at TT. ``ring_clk`` (100 MHz) is asynchronous to ``clk`` and drives
the configuration ring only.

5 Supply
========

VDD and VSS (0.7 V nominal) are joined to the block's M9 straps (1.92 um,
at a pitch of 6.0 um for each rail from run e9, specification 7.5). The
IR-drop analysis of sign-off feeds the mesh at bumps 50 um apart for each rail
(signoff/serow_mxu.toml, ``[power]``); the chip's bumps or its own mesh must
reach the block's M9 straps at that pitch or closer. The drop inside the
block is limited to 1.6% of the supply on each rail; the tile's own share
is 0.4% (specification 8.1), and the chip's grid above the block takes the
rest of its 2% budget. The SRAMs are taken at 5 mW each; that current
rests on the typical view and is an estimate.

6 Resets
========

Each domain has its own reset, asserted asynchronously and released
synchronously through a two-stage synchronizer and a reset tree of equal
depth (interface 10). The integration resets the engine and its consumer
together; the sequence after power-up is given below.

1. Assert ``rst_n`` for at least 64 ``clk`` cycles, with ``ring_clk``
   running or stopped, and ``ring_rst_n`` for at least 8 ``ring_clk``
   cycles and 64 ``clk`` cycles. The order of release is free, and the
   resets may overlap in any order (interface 10.3).
2. Wait for ``out_active`` to rise. It falls within 8 ``clk`` edges after
   ``rst_n`` falls and rises between the 2nd and the 16th edge after
   ``rst_n`` rises. No beat, header or credit is accepted while it is low,
   and the first cycle in which it is high accepts traffic (interface 10.1).
3. Program the ring as in section 9 from the 4th ``ring_clk`` edge after
   ``ring_rst_n`` rises, and issue the update only after ``out_active`` has
   risen, because no copy is made while the compute side is in reset.
4. Wait at least 8 ``clk`` cycles after the update before the first pass.

A compute reset alone returns the live configuration to its reset values
and leaves the ring chain, the shadow and ``update_lost``, so software
repeats the update afterwards. A ring reset alone keeps the live
configuration and the compute status (interface 10.1, 10.2).

7 Feeders
=========

Each feeder sends its header no earlier than the cycle of the previous
pass's last beat and no later than the cycle before the first beat of its
own pass (interface 4.2). The activation feeder sets ``act_hdr_sweep`` in
the header of pass 0 of every sweep and clears it in every other header. A
feeder that never sets it gets the same output while no pass is lost, but
after a lost pass the engine pairs the wrong halves from then on, which no
status bit shows. The inputs cannot be stalled.

8 Output credits
================

The block holds a credit count of 0 to 15, which is 0 after a compute
reset, and sends a block only on a credit (interface 8.2). The consumer
must follow the rule of interface 8.3:

1. When it sees ``out_active`` rise, it forgets every credit it gave before
   and grants one credit for each entry it has free, 1 to 15 in all, at one
   per cycle from the first cycle in which ``out_active`` is high.
2. It then returns one credit for each entry it frees.
3. It never grants its depth again on its own reset while ``out_active``
   stays high.

``out_credit`` is ignored while ``out_active`` is low, and a credit above 15
is dropped and sets ``credit_overflow``. Because the inputs cannot be
stalled, a consumer that holds back credits for longer than the 4-entry
output queue can absorb loses output blocks, which sets ``out_drop``.

9 Configuration ring
====================

The ring is a 285-bit chain in the ``ring_clk`` domain (interface 9). The
engines of the die are daisy-chained from ``ring_in`` to ``ring_out``. A
value is written by shifting the last engine's bit 0 first and the first
engine's bit 284 last with ``ring_shift``, then asserting ``ring_update``
for one ``ring_clk`` cycle, which all engines take at once. The update
copies the chain into the shadow and requests a copy into the compute
domain through a request and acknowledge handshake; the copy falls 3 or 4
``clk`` edges after the update's ``ring_clk`` edge. The status field of a
write holds 1 for each status bit to be cleared and 0 elsewhere.

Status is read by one ``ring_capture`` cycle followed by shifts, the last
engine's bit 0 leaving first; the configuration fields then show the
shadow, the last value written. A new update must wait at least 8
``ring_clk`` cycles and 8 ``clk`` cycles after the previous one, otherwise
it may be dropped, which sets ``update_lost``; after a sequence of updates,
software reads ``update_lost`` once to confirm that none was dropped. An
update whose copy would fall inside a compute reset is acknowledged without
a copy.

10 Test
=======

Scan is full, with twenty chains (specification 6):

===========  ======================  ============================================
Chains       Domain                  Content
===========  ======================  ============================================
0 to 7       ``clk``                 the two chains of each tile, the four tiles of
                                     a tile column linked in series
8 to 18      ``clk``                 the top's compute registers, about 722 each
19           ``ring_clk``            the ring registers, 608
===========  ======================  ============================================

``scan_en`` high shifts every chain and is also the test enable of every
clock gate; ``test_mode`` high selects the raw reset ports for the reset
synchronizers, which are the only flops off the chains. The shift mode's
constraints (constraints/serow_mxu/shift.sdc) time both clocks at 10 ns
with ``scan_en`` and ``test_mode`` held at 1. ASAP7's scan flop has only an
inverted output, so a chain inverts at every flop; scripts/sim/scan_shift.sh
shifts a pattern through every chain of the final netlist and checks it.

11 Views at the corners
=======================

The Liberty views are written at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
(0.77 V, 0 C) with the kit's NLDM tables. The slow view is for setup and
the fast view for hold; the typical view is for power and for the clock
pin's slew. Timing inside the SRAMs rests on their typical view at every
corner (section 1).

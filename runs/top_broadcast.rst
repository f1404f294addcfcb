=====================================================
Engine runs e7 and e8: the broadcast in the mul stage
=====================================================

Run e7 is the first engine built on the changed pipeline (RTL 788e835,
flow 12899be): the input registers stand in the strips, each activation
register has one copy for each tile pair and weight bits 0 and 1 one for
each tile, and the broadcast from the strips to the tiles is part of the
tile's mul stage. Run e8 takes e7's clock-tree database (4_cts.odb) through
a changed global-route stage (flow e7a2a6b and the counter fix after it).
Slack is in ps at SS on the stage's own parasitics unless named otherwise.

1 Run e7, through the clock tree
================================

Placement (3_place): 1,632 strip registers and 1,412 copies under 12 clock
gates, 75 fan-out clones; setup +11.3 ps on placement parasitics. The tree
stage balanced every group to 530 ps on placement parasitics: setup +11.1,
hold -54.0 ps at FF after 16,934 hold buffers (cap 30%), insertion 552.7
and skew 109.9 ps (build/serow_mxu/reports/4_cts_clock.txt).

2 Run e7, global and detailed route
===================================

=================  ========  =========  ========  ==========================================
Point              WNS       TNS        Hold      Note
=================  ========  =========  ========  ==========================================
global route       -212.5    -17016.6   -72.0     before repair
after repair       -221.9    -3306.8    -72.0     repair_design, repair_timing -setup
routed             -129.9    -4177.2    -80.0     extracted (5_route.spef), DRC 0
=================  ========  =========  ========  ==========================================

Routed, the clock reached the top's flops between 463.5 and 598.0 ps and
the tiles' flops between 494.5 and 585.7 ps (skew 134.5 ps, against 109.9
on placement parasitics).

Every one of the 173 failing endpoints was a tile pin of the far tile pair.
The worst path (5_route.rpt):

====================================================  =======  =======
Point                                                 Delay    Time
====================================================  =======  =======
``act_data_q[655]_reg_strip_1/CLK``                            592.6
``/QN`` (SDFHx1)                                       75.3     667.9
``act_data_q[655]_reg_strip_1_drive/Y`` (INVx3)        42.7     710.6
``g_row[2].g_column[3].u_tile/act_data[111]``          361.0    1071.6
required (tile clock pin 326.2, Liberty setup 378.1)            941.8
====================================================  =======  =======

Three causes were read from the routed database:

- The far-pair repeater was gone. The place stage had put a BUFx4f in the
  channel ahead of tile column 2 on every copy that feeds columns 2 and 3;
  the routed database kept 898 of them. Setup repair on global-route
  parasitics, whose first move is to remove buffers, had taken the rest
  out, so one INVx3 drove both far tiles (69.6 fF, a slew of 1,081 ps at
  the tile pin).
- The broadcast ran on the thin layers. Over the tiles only M6 (horizontal)
  and M7 are free, but the router took the channels instead: the net of
  ``act_data_q[655]_reg_strip_1`` had 175 um of M2 and 135 um of M3 against
  7 um of M6, and the net from ``act_data_q[972]_reg_strip_1_drive`` to its
  channel repeater 6,838 ohm and 49.9 fF in the SPEF, a 181.6 ps wire with
  a 571 ps slew at the repeater.
- The strip registers were clocked late. Behind the strip gates sat two or
  three BUFx2 delay pads of the tree stage's balance: the strip registers
  were clocked at 578 to 593 ps, the far tiles' flops at about 490 ps.

The ECO stage on e7 repaired hold from -80.0 to +5.0 ps with 69 buffers
(cap 15%) and setup from -129.9 to -105.9 ps with 223 resizes (makeBufferedNet
failed on the broadcast nets, RSZ-0075), then stopped in detailed route with
DRT-1231 (no access point) on ``u_requantizer.g_lfsr[7].state[9]_reg/SI``,
a net it had not touched.

Two of the project's checks on e7's placement:

- Loads: 124 weight input registers drive 25 to 29 loads flat. The place
  stage counts a tile pin's loads through buffers and inverters named BUF,
  INV and HB, but stops at a CKINVDCx16 inside the tile, which the check
  counts through. With the fix to the flow's count (clone.tcl, after e8)
  the place stage was run once on its own: 1,536 copies, 124 more, setup
  +11.3 ps on placement parasitics. It was not carried further; e8 keeps
  e7's placement and tree, and its loads figure is e7's.
- Scan enable: 1,594 scan flops seemed to have SE off ``scan_en``. The walk
  stopped at 64 repeaters; repair_design strings the scan enable through
  chains of up to 144 buffers. The check now walks up to 4,096 and reports
  the depth; the chain itself is a weakness of the flow (a tree would have
  a few levels) and is listed in signoff/pending.

3 Run e8: global and detailed route
===================================

Run e8 starts from e7's clock-tree database (4_cts.odb, flow 12899be), so
its placement and tree are e7's. Changes in the global-route stage (flow
ee85aa6):

- ``global_route -resistance_aware -critical_nets_percentage 20``: the most
  critical fifth of the nets is biased onto the upper layers.
- Setup repair at global route and in the ECO with ``-skip_buffer_removal``,
  and a pass that puts back any far-pair repeater that a strip driver lacks
  (``strip_restore_far``). It found none missing at 4_cts, so the
  repeaters had been removed at global route in e7; with the repair
  keeping buffers the pass can do nothing, and it was taken out of the
  flow after e8.

=================  ========  =========  ========  ==========================================
Point              WNS       TNS        Hold      Note
=================  ========  =========  ========  ==========================================
global route       -158.9    -6952.7    -29.1     overflow 60 (55 on M6), e7: -212.5
after repair       -78.9     -1351.0    -29.1     525 slew buffers, 207 timing buffers
routed             -94.4     -4092.5    -45.9     extracted, DRC 0; e7: -129.9
=================  ========  =========  ========  ==========================================

The clock read 432.1 to 559.5 ps on global-route parasitics and 463.4 to
579.3 ps routed (skew 115.8 ps, e7: 134.5). A second clock balance on
global-route parasitics was tried first in this stage (delay pads out of
late groups and leaves, into early ones, to 545 ps, in two rounds with an
incremental route each). It widened the spread to 432 to 585 ps (skew
152.8 ps), since the earliest flops sit inside groups whose latest flop is
already on target, and the repair after it stopped with EST-0104; it was
taken out again.

The worst routed paths were still the broadcast to the far pair, now with
every far repeater in place (``act_data_q[924]_reg_strip_1`` to tile
(3, 3): -94.4 ps). Its strip register was clocked at 599.7 ps, through two
BUFx2 pads ahead of its gate and one inside the gate's tree, while the
far tile's clock pin is at 317.2 ps and its flops about 162 ps behind it:
the broadcast started about 120 ps after the flops it feeds.

4 Run e8: ECO stage
===================

The ECO stage (flow ee85aa6) takes every delay pad that drives one clock
pin alone out from ahead of the 12 strip gates and from inside their trees
(74 pads), before its repairs. On the routed parasitics setup went from
-94.4 to -10.6 ps and hold from -45.9 to -55.0 ps. Hold repair then
inserted 2,095 buffers (to +5.0 ps) and setup repair resized 5 cells (to
+1.1 ps), and the incremental route followed.

After the ECO stage (5_eco.txt, on its own extraction, scan enable and
test mode freed): setup -3.3 ps, hold +2.4 ps, DRC 0 after detailed route;
the clock read 441.7 to 577.9 ps (skew 136.3 ps, insertion 577.9 ps).

5 Run e8: sign-off and the project's checks
===========================================

``signoff run signoff/serow_mxu.toml -j 8 --record`` on e8 gave SIGNOFF
FAIL (excerpt: runs/serow_mxu_signoff_e8.txt). It passed lock, size,
structure, design, crossings, placement, equivalence, bench, grid, power,
macros, corners, coverage, rtl, gate-level simulation, constrained,
exceptions, sdc, mutants, levels and goals. It failed:

=============  ===========================================================================
Check          Figure and cause
=============  ===========================================================================
routing, lvs,  520 nets open, hold buffers' nets on M1: the ECO stage started its
parasitics     incremental global route after its repairs, so the router never took
               those nets, and the detailed route passed over them
slack          setup -34.9 ps at SS in func, 2 endpoints, ``out_credit`` to the credit
               count, behind three hold buffers that the ECO put on that port path;
               shift-mode hold -67.5 ps at SS, ``scan_in[16]`` to a requantizer SI (the
               ECO repairs hold on the functional constraints only). The broadcast meets.
electrical     214 pins over the 320 ps slew limit at SS, worst 577 ps at the input of a
               far-pair repeater: the 130 um from the strip driver still run partly on M2
clocks         port registers up to 65.3 ps from the mean arrival (the strip registers,
               now early); clock pin slew 218.4 ps at TT behind BUFx2 delay pads
ir             VSS 2.06% at SRAM 3 (e6: 2.75%); VDD not judged, since the bump list in
               the configuration was still e6's and one point lay off the smaller die;
               with the list renewed, ``--only ir`` read VDD 1.28% (pass), VSS 2.06%
drc            78 markers of M6.W.2 (maximum M6 width) over the SRAMs, where the full via
               arrays of the SRAM grid join into wide M6 pieces
=============  ===========================================================================

The project's checks on e8:

- Flat stage table (runs/serow_mxu_stages.txt): in +92.5, mul -52.6 (the
  far pair), tree +201.8, acc +101.9 ps; spread 254.3 ps against 120. The
  tree stage gains from the skew between the tiles' flops.
- Flat timing: func setup -53.1 ps at SS, hold -4.5 ps at FF; shift passes
  at SS (setup +89.7, hold +22.6) and FF. The 520 open nets have partial
  parasitics here too.
- Flat clock at SS: insertion 627.0 ps and skew 150.0 ps over 19,693 flops,
  against the flow's 577.9 and 136.3 ps, which take the tiles' trees from
  their Liberty (161.7 ps) rather than from their parasitics.
- Loads: 124 registers at 25 to 29 (e7's placement, section 2).
- Floorplan, scan enable and chains, Vt mix (10.34% SLVT over 301,081
  cells), scan shift through all 20 chains and the four-state simulation
  pass.

6 What follows
==============

- The ECO stage now starts its incremental route before its first edit
  (flow/top/eco.tcl, 369d7a3). Rerun on e8's routed database (run e8b:
  the same 74 pads out, 2,095 hold buffers, 0 DRC violations after its
  route), ``signoff run --only routing,lvs,parasitics,slack`` found no
  open net: routing, LVS and parasitics pass, and slack is as in e8 (setup
  -34.2 ps on the out_credit path, shift hold -67.2 ps). The other checks
  were not rerun on e8b.
- Hold repair in the ECO on the shift mode's constraints as well, and
  setup repair after it with the port paths in view.
- A second repeater or a larger driver on the strip-to-channel wire, and
  M6/M7 for it by a layer range of its own.
- The place stage's load count (clone.tcl, fixed) and a clock balance
  that reads routed parasitics, so that the strip registers need no pads
  taken out afterwards. Taking the strip gates' pads out in the ECO stage
  mends the tree stage's balance one stage late: the tree stage should not
  pad the strip gates, whose registers launch the broadcast and want to be
  early. That change to flow/top/cts.tcl was not made.
- The SRAM grid's via arrays with a cut pitch that keeps M6 under 640 nm.

Run e9 took up these items; its record is top_e9.rst.

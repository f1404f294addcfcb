==============================================
Engine run e9: e8's sign-off misses, by cause
==============================================

Run e9 is the engine rebuilt from its power grid onwards (RTL 788e835,
flow 1b66ae8), with the tile of run t8. Each
change answers a cause read from run e8's sign-off reports. Slack is in ps
at SS on the stage's own parasitics unless named otherwise.

1 Causes read from run e8, and the changes
==========================================

=================================  ==========================================  ==========================================
e8 miss (sign-off)                 Cause read                                  Change in e9
=================================  ==========================================  ==========================================
VSS drop 2.06% at SRAM 3           VSS.voltage.csv: every cell and SRAM south  M9 straps 1.92 um at 6.0 um pitch (were
                                   of the first VSS bump row (y = 50 um) at    1.6 at 10.8), M8 1.92 um at its pitch;
                                   12 to 14 mV, that row at 2.5 to 5 mV: the   M9 carries no signal and no via below M8
                                   drop lies in carrying the SRAMs' 20 mW      (flow/top/pdn.tcl)
                                   south on M9, not in the SRAMs' stacks
M6.W.2, 78 markers over the SRAMs  full via arrays from M5 to M8 land 1.6 um   at most four cuts each way in the SRAM
                                   tall pieces of M6 under the M8 straps       grid's stacks (flow/top/pdn.tcl)
Clock-pin slew 218.4 ps at TT      110 pins over 60 ps read on e8 at TT: none  clock nets of the tree builder and the
                                   behind a delay pad; leaf nets of fan-out    feed lines split by halving their loads
                                   copies spread up to 130 um, and one feed    until each part spans 45 um and 24 loads
                                   buffer driving 36 clock gates               (htree_split_spread, flow/top/cts.tcl)
Port skew 65.3 ps at SS            the ECO stage took every pad out ahead of   pads ahead of each strip gate taken out
                                   the strip gates, putting the earliest       one at a time while its earliest register
                                   strip register 65.3 ps ahead of the mean    stays 38 ps or less ahead of the mean, on
                                                                               the extracted parasitics (flow/top/eco.tcl)
Setup -34.9 ps, out_credit         the ECO stage read its port budgets before  constraints read after the parasitics and
                                   its parasitics: it saw -4.1 ps, sign-off    after every clock edit
                                   -34.9 ps, with three hold buffers on the
                                   port path
Shift hold -67.5 ps, scan_in[16]   hold repair ran in func with scan_en free,  hold repaired in a merged mode: func
                                   where the false path from the compute       constraints without that false path, with
                                   chains' scan inputs hid those paths         scan_en and test_mode free; shift
                                                                               constraints would not serve (see 2)
Slew 577 ps at the far repeater    an INVx3 in the strip drove about 140 um    a repeater in the channel ahead of the
                                   to the repeater ahead of the far pair       second tile (flow/top/clone.tcl), and
                                                                               repair_design in the ECO stage
=================================  ==========================================  ==========================================

2 Trials that decided the ECO stage
===================================

The changed ECO stage was tried on e8's routed database up to its repairs
(no edit written):

- Shift constraints: with scan_en and test_mode held at 1, each clock
  gate's enable is constant and OpenSTA passes no clock edge through it;
  199 of 7,949 clock pins kept a clock, so the mean arrival and every
  register behind a gate were lost. With test_mode alone freed, still 199.
- ``unset_path_exceptions -from`` on the compute scan inputs after the
  functional constraints left no path from ``scan_in[16]`` at min.
- The merged mode times 7,949 clock pins (mean 532.0 ps, the same as the
  constraints' own) and shows ``scan_in[16]`` to
  ``u_requantizer.r2_value[390]_reg/SI`` at -59.3 ps at SS, the path that
  sign-off failed.
- Pad trimming on e8's route: 20 of 28 pads out ahead of the 12 strip
  gates (27 to 75 ps each), the mean from 532.0 to about 515.1 ps.

3 Run e9 through the route
==========================

Placement (3_place): 1,632 strip registers and 1,536 copies (the load
count now passes through the tile's CKINVDC inverters; e8 had 1,412),
setup +11.3 ps. Tree stage: 31 clock nets split with 109 buffers, 11
groups moved to earlier H-tree buffers, 214 delay pads at group roots and
245 at leaves, 17,165 hold buffers; setup +9.4, hold +1.7 ps; insertion
546.7 and skew 83.0 ps at SS on placement parasitics.

=========================  ========  =========  ========  ========  ==========================================
Point                      WNS       TNS        Hold      Overflow  Note
=========================  ========  =========  ========  ========  ==========================================
tree (4_cts)               +9.4      0          +1.7      --        placement parasitics
global route (5_1_grt)     -168.9    -16889.4   -51.5     --        before repair
after repair, first try    -134.1    -773.7     -51.5     213       incremental route after repair
after repair (5_2_grt)     -83.8     -2474.2    -47.1     210       the whole design routed again
routed (5_route)           -101.0    -11500.4   -63.1     --        extracted, DRC 0 after 58 minutes
=========================  ========  =========  ========  ========  ==========================================

The first try's incremental route after repair detoured the segments from
the strip drivers to the new channel repeaters: 243 ps for one such
segment at SS. A fresh route of that database (trial) gave the segment
27 fF and +77.8 ps on the path, so the stage now routes the whole design
again after repair (flow/top/grt.tcl); the stage's WNS improved and its
TNS grew. The second global route's log was overwritten by a stray rerun
of the stage, stopped after six seconds; its reports (5_1_grt.rpt,
5_2_grt.rpt, 5_2_grt_clock.txt) were kept.

Routed, every failing path of the first five is the broadcast to the far
pair, launched by strip registers whose clock still comes through the
tree stage's pads (act_data_q[1009]_reg_strip_1 clocked at 629.6 ps behind
four BUFx2 pads; far tile clock pin at 315.4 ps) with 167 ps in the
segment from the strip driver to the channel repeater. The clock read
467.1 to 606.8 ps at the top's flops and 495.5 to 588.0 ps at the tiles'
(skew 139.7 ps, flow's report).

4 Run e9, the ECO stage
=======================

On the extracted parasitics of 5_route the mean clock arrival was
525.1 ps at SS over 8,073 clock pins (the constraints' own mean, the
same). The stage took out 28 of 38 pads ahead of the 12 strip gates
(27.5 to 98.6 ps a gate; g_act[7], whose earliest register stood at
584.3 ps, lost all four), the mean moving to about 501.9 ps. repair_design
added 9 buffers on 23 nets over the slew limit. In the merged mode (setup
-138.5, hold -63.1 ps before repair) hold repair added 1,613 buffers; in
func, setup repair then took -15.6 ps to +1.1 ps by 8 Vt swaps.

==========================  ========  =========  ========  ==========================================
Point                       WNS       TNS        Hold      Note
==========================  ========  =========  ========  ==========================================
routed (5_route)            -101.0    -11500.4   -63.1     the broadcast to the far pair
after the ECO (5_eco)       -2.6      -2.6       -0.7      extracted; worst a drain path
==========================  ========  =========  ========  ==========================================

After the ECO the broadcast no longer leads the report: the worst setup
path is ``u_drain.d1_address[2]_reg`` to ``column_scale_upper[5]_reg``
(-2.6 ps, behind a BUFx2 pad with 123 ps of wire delay ahead of a leaf
buffer). The clock read 459.4 to 603.4 ps at the top's flops and 494.6 to
585.1 ps at the tiles' (skew 144.0 ps, flow's report).

The stage's route did not finish clean. Its first detailed route stopped
in its third iteration on DRT-1231 (``column_lower[11]_reg/SE``, no access
point); the stage removed that net's wires and routed again, which started
over from every dirty net (23,109 violations at its first iteration) and
took the stage to 103 minutes. Both routes came down to 382 violations
(192 shorts, 86 spacing, 74 end-of-line keep-out, mostly on M2 and M3,
spread over the die), and from the fourth iteration on the router spent
no time on them: 382 remained after 20 iterations
(build/serow_mxu/reports/5_eco_drc.rpt). e8's ECO stage, with 2,095 hold
buffers and no repair_design, had routed to 0. The cause was not found in
this session.

5 Sign-off of run e9
====================

``signoff run signoff/serow_mxu.toml -j 8 --record --out
build/signoff/serow_mxu`` on e9's final database (57 minutes), the tile
of t8: **SIGNOFF FAIL**, 24 checks passed. Excerpt in
serow_mxu_signoff_e9.txt; figures in signoff.csv.

==========================  ==========================================  ==========================================
Item                        e8                                          e9
==========================  ==========================================  ==========================================
setup, func, SS             -34.9 ps (2 endpoints, out_credit)          -2.6 ps (1 endpoint, a drain path)
hold, both modes            shift -67.5 ps at SS (scan_in[16])          met everywhere, worst +2.1 ps (func, FF)
clock-pin slew, TT          218.4 ps (75 pins)                          47.7 ps, met
port-register skew, SS      65.3 ps (730 of 3,216)                      49.2 ps (0 of 3,340), met
slew, SS                    214 pins, worst 577 ps                      17 pins, worst 388 ps
slew, TT and FF             37 and 10 pins                              1 pin each, clk_split_8/A 327 ps
IR drop                     VSS 2.06%, VDD 1.28%                        VSS 1.33%, VDD 1.10%, met
DRC                         78 markers of M6.W.2                        0 markers of 258 rules, met
routing, LVS, parasitics    520 open nets                               met
==========================  ==========================================  ==========================================

ir, drc and clocks failed in this run only on their pending rows, written
for e8, under which nothing failed any more; the rows are removed from
signoff/pending. The router's own report after the ECO stage (382
violations) is not confirmed by sign-off's deck, which found no marker;
why the two differ was not looked into.

Left open, with their causes:

- Setup -2.6 ps: ``u_drain.d1_address[2]_reg`` to
  ``column_scale_upper[5]_reg``; the launch clock passes a BUFx2 delay pad
  of the tree stage's leaf balance (``clk_pad_423``) whose stage reads
  123 ps ahead of its leaf buffer in the flow's report; a BUFx2 with one
  load takes about 25 ps, so most of it is wire. Read on 6_final.odb: the
  pad stands beside its leaf at (69.5, 60.2) um, and its input net comes
  from ``clkbuf_1_0_0_u_drain.d1_clk`` at (142.4, 136.6) um, an inner
  buffer of the tree builder that drives 12 leaves spread from x = 53 to
  215 um. The split of spread clock nets leaves such inner nets alone,
  since their loads are all buffers.
- Slew: the 17 pins at SS are the new channel repeaters' inputs, driven by
  the strip's INVx3 over about 66 um. ``clk_split_8``, at (142.4,
  223.6) um, is one of nine split buffers on one feed net whose other
  parts sit near (60 to 72, 62 to 88) um, so its input wire runs some
  150 um: the split puts each part's buffer at the part's centre, with no
  repeater between it and the feed. A larger strip driver, a split that
  builds its parts' buffers as a tree with repeaters on long feeds, and
  the same split on inner nets whose leaves spread, are the next changes;
  none was tried.

6 The project's own checks on e9
================================

- Loads (``make check-loads`` on 6_final.odb): pass, every register at 24
  loads or fewer; the clone list is runs/serow_mxu_clones.txt.
- Floorplan and chains (3_place.odb): pass. Vt mix with e9's 6_final.odb:
  10.43% SLVT of 302,383 cells, pass.
- Stage table (``make check-stages-top``, flat on the sign-off parasitics
  of t8 and e9): in +92.1, mul -51.4, tree +201.8, acc +101.9 ps, spread
  253.2 ps (runs/serow_mxu_stages.txt). The mul stage's miss is the
  broadcast into the far tile, which sign-off, through the tile's Liberty
  model, finds met.
- Flat clock at SS: insertion 649.5 ps, skew 155.2 ps over 19,817 flops
  (FF: 436.7 and 141.9 ps, reported).
- Flat timing: func setup -51.4 ps at SS, hold -0.7 ps at FF; shift passes
  (setup +98.0 / +466.9 ps, hold +27.4 / +7.2 ps at SS / FF).
- Scan shift through every chain and the four-state simulation were not
  rerun on e9.

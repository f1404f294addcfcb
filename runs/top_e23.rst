=====================================================================
Engine run e23: run e22's database through new trim and sign stages
=====================================================================

Run e23 takes run e22's engine (RTL 517d834) from its hold stage's
database through a changed trim stage (be942f1) and a new sign stage
(65080b6), then the finish, the views and the engine's sign-off. The
stages up to the hold stage are e22's, built by ``make signoff`` of
517d834 with e21's flow scripts; the tile is e22's t10 (RTL 3f691a2).
Figures are the flow's own reports at SS on each stage's own
parasitics unless named otherwise; logs are kept outside the
repository.

1 Why
=====

The sign-off of e22 failed three items (runs/top_e22.rst, section 5):
16 pins over the 320 ps slew limit at SS on one reset clone's net, hold
-1.3 ps at FF on three paths into ``out_data[112]_reg``, and
``act_hdr_valid_q_reg`` 59.7 ps after the port registers' mean clock
arrival at SS (limit 50). The flat clock check failed as well
(insertion 603.1 ps and skew 128.8 ps at SS, against 590 and 100).

The hold miss had a cause in the flow's reading, found on e22's final
database in four sessions outside the flow:

==============================================  ==============
Reading of e22's final database                 Hold at FF
==============================================  ==============
flow's session (SS and FF), its SPEF read once  +4.8 ps
same, sign-off's SPEF read once                 +4.8 ps
same, sign-off's SPEF read for each corner      -1.3 ps
FF alone, sign-off's SPEF                       -1.3 ps
sign-off (``hold/func/FF``)                     -1.3 ps
==============================================  ==============

The flow's extraction and sign-off's are the same file but for its
date line (``cmp`` of the bodies; setup at SS +3.2 ps in both). Read
once without ``-corner`` in a session with two corners, the SPEF left
the fast corner's hold about 6 ps kinder than sign-off's. Every stage
of the engine's flow up to the hold stage reads it so, so their hold
repair at FF stood on that kinder reading.

2 What was run
==============

- ``make top-trim`` at be942f1, from e22's ``5_hold.odb`` (a first
  start of the same stage, with only the per-corner reading, the flop
  slew rule and the 6 ps hold margin, was stopped in its detailed route
  when the clock moves below were written; it is not used).
- ``make top`` at 65080b6: the new sign stage, the finish, the views of
  each corner in a session of its own, and the stream.
- ``make signoff-top`` (``signoff run signoff/serow_mxu.toml -j 8
  --record``) and ``make scan-shift-top`` beside it, then the own checks,
  ``make handoff``, a second ``make signoff-top`` once e22's pending rows
  were removed, and a release run (section 8).

3 Trim stage (be942f1)
======================

The trim stage keeps e22's Vt rules (the two port-register leaves to
SLVT, the reset path's 7 cells to SLVT) and adds:

- The SPEF read once for each corner (``trim_read_spef``).
- Clock moves. A port register still more than 45 ps after the mean,
  and a flop of the top later than 585 ps at SS (late, derated, as
  ``make check-flat-clock`` reads it), has the split buffer that drives
  its clock net moved one level up the tree. A flop of the top earlier
  than 492 ps gets a BUFx2 pad ahead of its buffer. Each only where the
  setup it takes leaves 5 ps. Moved: ``clk_split_86``
  (``act_hdr_valid_q_reg``), ``clk_split_91``
  (``wgt_hdr_valid_q_reg``), ``clk_split_87``
  (``u_sequencer.pending_exp_a[1]_reg``, 603.1 ps), ``clk_split_88``
  (``ctl_beat_reg``, 591.0 ps), all four from
  ``clknet_4_11__leaf_clk_free_south_west_clk_regs`` to
  ``clknet_3_5_0_clk_free_south_west_clk_regs``, and ``clk_split_92``
  (``u_drain.drain_column[1]_reg_fanout_4``). Padded: the buffers of
  six ``ctl_exp_a[*]_reg`` clones (474.3 to 490.3 ps) and of
  ``u_drain.drain_column[0]_reg_fanout_1`` (491.4 ps). Nine of the
  requantizer's flops at 585.1 to 586.3 ps sit on a leaf of 21 loads
  and were left.
- Slew repair over 95% of the limit (304 ps), scan flops included: five
  SDFHx1 to SDFHx2 (``u_config_live.config_reset_reg_fanout_5`` at 325.1
  ps among them) and one INVx3 to INVx8.
- Hold repaired to 6 ps in the merged mode on the per-corner reading
  (FF -1.3 ps before): 84 hold buffers.
- Route: 91 new cells, 6 resized; 0 violations; 1720 s.

On its own extraction the trim stage read setup +3.2 ps, hold +5.8 ps
(SS) and **-13.4 ps (FF)**: seven paths from ``act_hdr_exp_q[*]_reg``
into ``u_sequencer.pending_exp_a[*]_reg``. The four moved split buffers
had taken ``clknet_3_5_0`` from 10 to 40 fF once routed, so the other
leaf below it, ``clkbuf_4_10__f_clk_free_south_west_clk_regs``, and its
flops came later than the hold round had read them on the moved nets'
pin loads. The same load made ``clk_split_93``'s four flops the top's
latest (591.9 ps). The move gained ``act_hdr_valid_q_reg`` 15.5 ps
(59.6 to 44.1 ps after the mean), against up to 48.5 ps estimated;
``u_sequencer.pending_exp_a[2]_reg``, under ``clkbuf_4_10``, is now the
latest port register at 47.9 ps after the mean (limit 50).

4 Sign stage (65080b6)
======================

The new stage reads the trim stage's SPEF per corner, swaps to SLVT the
nearest clock buffers of flops later than 585 ps (at most two, each on
a net of five pins or fewer), repairs hold to 3 ps and routes the new
cells.

- ``clk_split_93`` and ``clkbuf_4_15__f_clk_free_south_west_clk_regs``
  to SLVT: ``result_load_reg`` 591.9 to 581.3 ps; ``clk_split_87`` to
  SLVT: ``pending_exp_a[1]_reg`` 587.9 to 580.8 ps.
- Hold: 8 endpoints, 14 buffers (FF -13.5 to +5.1 ps).
- Route: 14 new cells, 0 violations; 1056 s.
- Final (the flow's extraction read per corner): func setup +3.2 ps,
  hold +5.8 ps at SS and +5.1 ps at FF; the top's flops from 494.8 to
  586.3 ps at SS (late, derated); no slew, capacitance or fan-out
  violator at SS or FF; cell area 68,722 um^2.

=============  ========  ========  =======  =========  ======  ==========
Stage          WNS (ps)  TNS (ps)  Hold FF  Cell area  Router  Stage time
=============  ========  ========  =======  =========  ======  ==========
5_hold (e22)   +3.2      0         +4.8     68714      0       1627 s
5_trim         +3.2      0         -13.4    68721      0       1720 s
5_sign         +3.2      0         +5.1     68722      0       1056 s
=============  ========  ========  =======  =========  ======  ==========

The hold column of e22's hold stage is its reading with the SPEF read
once (section 1); the trim and sign stages read it per corner.

5 Clock arrivals
================

``runs/serow_mxu_clock_e23.txt`` (scripts/clock_table.py) gives the
arrivals by group. Its placed, global-route and detailed-route columns
are e22's stages (the same database); its final column is the sign
stage's.

================  ===============  ===============  ===============  ===============
Run               placed           global route     detailed route   final
================  ===============  ===============  ===============  ===============
e22 ins. / skew   600.3 / 100.6    569.9 / 99.3     601.9 / 128.1    603.1 / 128.8
e23 ins. / skew   (e22)            (e22)            (e22)            586.3 / 91.4
================  ===============  ===============  ===============  ===============

The flat figures are the flow's final report
(``reports/5_sign_clock.txt``); ``make check-flat-clock`` on sign-off's
parasitics reads the same (section 7). The earliest flop of the top is
now ``u_requantizer.g_lfsr[14].state[9]_reg`` (494.8 ps), the latest the
requantizer's ``r0_shift_upper[5]_reg_fanout_6`` (586.3 ps), on the
leaf of 21 loads that the moves left.

6 Engine sign-off
=================

Two sign-offs of the same final database were run.

- The first, with e22's three pending rows still in signoff/pending,
  gave **SIGNOFF FAIL**, 25 passed: slack, clocks and electrical each
  failed only on its pending row ("nothing fails under the pending row
  ...: remove the row"), and ``goals`` was open on the die area. So the
  three e22 misses pass, and the rows' keys matched their items.
- The rows were removed (with the flat rows, whose checks pass:
  section 7), and the second sign-off gave the verdict of section 8.

Figures of the first run (the second extracts and times the same
database):

- Setup +3.2 ps at SS in func (``r0_shift_upper[5]_reg_fanout_7`` to
  ``r1_magnitude_or[23]_reg``, as in e22), +108.9 ps in shift.
- Hold +5.8 ps at SS, +5.5 ps at TT, +4.0 ps at FF (``act_data[398]``
  into its strip register; e22's three ``out_data[112]_reg`` paths no
  longer among the worst).
- Port-register skew 44.3 ps at SS (``act_hdr_valid_q_reg`` 543.1 ps
  against the mean of 498.9; e22: 59.7), TT 40.8, FF 40.6 ps.
- Slew: 0 pins over at any corner, worst 299.4 ps at SS (e22: 16 pins,
  325.1 ps); TT clock-pin slew 38.5 ps.
- IR drop 1.32% / 1.27%; routing, DRC, LVS, equivalence, bench (14
  runs), coverage, mutants and gate-level simulation pass.
- runs/signoff.csv was rewritten by ``--record`` and not committed.

7 Own checks
============

Run on the first sign-off's parasitics, ``make scan-shift-top`` beside
that sign-off.

=============================  ======  =====================================================
Check                          Result  Figures
=============================  ======  =====================================================
check-flat-timing, func SS     pass    setup +1.5 ps, hold +5.8 ps
check-flat-timing, func FF     pass    hold +5.1 ps (e22: -1.3 ps)
check-flat-timing, shift       pass    SS setup +98.6, hold +27.0 ps; FF hold +5.4 ps
check-flat-clock, SS           pass    insertion 586.3 ps (590), skew 91.4 ps (100)
check-flat-clock, FF           pass    367.7 / 72.8 ps
check-stages-top               pass    mul +29.5 ps, spread 67.3 ps
checks (floorplan, Vt, loads)  pass    channels 10.248 to 11.976 um; SLVT 2.68%
check-reset-paths              pass    synth.v and 6_final.v
check-scan-ports               pass
check-tile-model               pass    within 5.0 ps at SS and FF
check-top-model                pass    within 5.0 ps at SS and FF, on the new views
checks-test-flat               pass    5 bad inputs fail as expected
scan-shift-tile, -top          pass    2 and 20 chains
four-state                     pass
=============================  ======  =====================================================

The flat check reads setup 1.7 ps below sign-off's at SS (+1.5 against
+3.2), on the tiles' netlists and parasitics rather than their views.

8 Verdict, and what stays open
==============================

The second sign-off (the rows removed; ``make signoff-top`` at 747bb90)
gave **SIGNOFF OPEN**: 28 passed, ``goals`` open on the die area (excerpt in
``serow_mxu_signoff_e23.txt``). A first
start of it, with ``.ci/run`` beside it, was ended by the kernel's
out-of-memory killer (the sign-off's main process at 13 GB) and run
again alone; CI in that pair passed (10 passed, 0 failed).

- Closed: e22's three sign-off misses, the flat clock (insertion and
  skew) and flat hold at FF.
- Open: the die-area goal (99,619 um^2 against 95,000, pending).
- Release run: ``signoff run signoff/serow_mxu.toml --release -j 8
  --out build/signoff/serow_mxu_release`` on the same database, alone,
  gave **SIGNOFF FAIL**, 28 passed; failed ``goals`` (the die area,
  which a release run does not take as pending) and ``record`` (die,
  core and cell area, synthesised cells and excepted endpoints differ
  from the figures of release 1.0 in runs/signoff.csv, which is
  rewritten only for a signed-off run). Excerpt in
  ``serow_mxu_release_e23.txt``. Every other release bar passed.
- Thin: setup +3.2 ps at SS (+1.5 ps flat), hold +4.0 ps at FF,
  port-register skew 44.3 ps against 50.
- The stages before the trim stage read the SPEF once in two-corner
  sessions (section 1); only the trim and sign stages read it per
  corner. Reading it per corner in every stage (``session.tcl``) would
  rebuild the engine from its floorplan, which was not run.
- The trim stage's hold round reads its clock moves without the moved
  nets' wires, so its own result missed hold by 13.4 ps at FF, which
  the sign stage repaired. A move that loads one upper net with four
  long wires also moves that net's other leaves; the trim stage does
  not limit the moves per net.
- The ECO and fix stages' routes still restart from about 19,000
  violations after DRT-1231 (e22).
- Two comments of the scripts that built e23 are not exact, and were
  left so that the build folder's stages stay those of their commits:
  ``eco_trim.tcl`` says its hold round runs where hold is below 1 ps,
  and leaves out that it also runs, to 6 ps, wherever the stage routes
  anyway (the code and the commit message of be942f1 say both);
  ``eco_sign.tcl`` calls its Vt rule (buffers on nets of five loads or
  fewer) the trim stage's port-register rule, which takes four or fewer.
- The sign stage repeats code that the project already has: its opening
  (session, views, routing layers and adjustments, 12 lines) is the same
  as that of eco.tcl, eco_fix.tcl, eco_hold.tcl and eco_trim.tcl;
  ``sign_read_spef`` is ``trim_read_spef`` again; and its loading of the
  merged mode is the trim stage's. ``sign_swap_up`` takes the reading
  as an argument, though it is called with only one reading since the
  port-register part was taken out before the run. The mend is one
  opening proc and one per-corner reader in ``eco_route.tcl``, used by
  every ECO stage. That rebuilds the engine from its ECO stage (every
  stage script and ``eco_route.tcl`` are in the stamps), which could not
  run within this session, so it was not made.

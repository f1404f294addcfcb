=====================================================================
Engine run e22: the RTL mends of 517d834, one make signoff
=====================================================================

Run e22 builds the engine with three RTL mends (commit 517d834): the
configuration handshake's acknowledge follows the request through a
compute reset, stochastic rounding takes the exact dropped fraction for
any total shift, and the ring reset reaches the update decision only
through registers. The tile's RTL is unchanged (3f691a2). Figures are the
flow's own reports at SS on each stage's own parasitics unless named
otherwise; logs are kept outside the repository.

1 What was run
==============

- ``make tile`` of 517d834 in a new, empty build folder, then ``make
  signoff`` from 13:34 UTC. The engine's flow ran through to its views
  without a stop or a rebuild. The flow's scripts are those of e21
  (05753d9); only the RTL and the comments of func.sdc and shift.sdc
  changed.
- The tile's sign-off in that ``make signoff`` failed bench, coverage
  and gatesim, because the engine's bench, which the tile's sign-off
  runs with the tile's netlists, still held the old rules. With the
  bench and model of 0258575 in, ``make signoff-tile SIGNOFF_JOBS=3``
  ran again beside the engine's fix stage and gave **SIGNOFF PASS**, 27
  checks (section 2).
- The view stage ran again in the sign-off step of ``make signoff``
  because ``flow/top/views.tcl`` had changed since the flow's start; it
  wrote the views of c3f4110's recipe (runs/top_model.rst).
- The engine's sign-off (``signoff run signoff/serow_mxu.toml -j 8
  --record``) gave **SIGNOFF FAIL** (section 5). ``make
  scan-shift-top`` beside it passed, 20 chains.
- No ECO was made for the sign-off misses, and no release run.

2 Tile
======

The tile (t10, RTL 3f691a2) was rebuilt in about 12 minutes. Its second
sign-off gave **SIGNOFF PASS**, 27 checks: setup +67.5 ps at SS, hold
+12.2 ps at FF, t10's figures. No release run of the tile was made in
e22.

3 Engine stages
===============

The table gives each stage's report.

=============  ========  ========  =======  =========  ======  ==========
Stage          WNS (ps)  TNS (ps)  Hold FF  Cell area  Router  Stage time
=============  ========  ========  =======  =========  ======  ==========
3_place        -45.6     -319.4    -38.6    67333      --      93 s
4_cts          +3.8      0         +4.4     68616      --      661 s
5_1_grt        -35.8     -501.7    -15.6    68616      --      1385 s
5_2_grt        -10.3     -79.5     -15.4    68630      --      (in 5_1)
5_route        -14.5     -104.5    -34.2    68630      0       3730 s
5_eco          +4.4      0         +0.9     68693      781     3732 s
5_fix          +3.2      0         +4.1     68698      402     3579 s
5_hold         +3.2      0         +4.8     68714      0       1627 s
5_trim         +3.2      0         +4.8     68714      0       1493 s
=============  ========  ========  =======  =========  ======  ==========

"Router" is the detailed route's violations at the stage's end. Stage
times are longer than e21's (route 2312 s, ECO 4241 s, fix 1798 s)
because simulations and sessions of the testbench and view work ran
beside the flow on the same 15 cores.

- Detailed route: 0 violations, setup -14.5 ps (e21: -0.7 ps). The
  worst paths are the requantizer's stage 2, from
  ``u_requantizer.r1_magnitude_or[9]_reg`` to the clones of
  ``g_shift[0].total[0]_reg``, where the total shift is now compared
  with 48.
- ECO stage: 867 new cells, 2 resized, 2 Vt swaps. Its route stopped on
  DRT-1231 (``u_input_stage.g_wgt[0].block_q[96]_reg/SE``), and the
  retry restarted from about 19,000 violations and ended at 781, as in
  e21 (195).
- Fix stage: 62 new cells, 16 inverters resized in place, 53 Vt swaps.
  Its route met DRT-1231 once more (``u_requantizer.g_lfsr[5].state[7]_reg/SE``)
  and stalled at 402 shorts, most of them at the west strip's resized
  drivers (x 8 to 28 um). The stage reports them and goes on.
- Hold stage: 8 strip pads, one clock leaf moved, 231 hold buffers; its
  route cleared every violation (0), setup +3.2 ps, hold +4.8 ps at FF.
- Trim stage: two port-register leaves to SLVT (``act_hdr_valid_q_reg``
  564.2 to 558.5 ps, ``wgt_hdr_valid_q_reg`` 550.0 to 545.3 ps, mean
  498.9 ps); the reset rule's 7 cells to SLVT (``rst_n`` to
  ``tile_reset[0]_reg_fanout_1`` at -42.2 ps in its merged reading); one
  last slew repair (``act_data_q[103]_reg_drive`` to INVx8, 327.0 ps
  before); no hold round; route 0 violations.
- Views: 0 of 8,808 clock pins over 60 ps at TT (worst 41.6 ps).

4 Clock arrivals by stage
=========================

``runs/serow_mxu_clock_e22.txt`` (scripts/clock_table.py) gives the
arrivals at placement, global route, detailed route and the final
database. The table below compares the flat figures with e21.

================  ===============  ===============  ===============  ===============
Run               placed           global route     detailed route   final
================  ===============  ===============  ===============  ===============
e21 ins. / skew   589.1 / 89.2     572.7 / 92.4     601.1 / 136.1    594.3 / 96.2
e22 ins. / skew   600.3 / 100.6    569.9 / 99.3     601.9 / 128.1    603.1 / 128.8
================  ===============  ===============  ===============  ===============

The tree is balanced on placement estimates, as in e21, and already
reads 600.3 ps at the tree stage in e22. The sequencer's latest flop
sets the insertion at every stage (603.1 ps on the final database), and
the compute reset synchronizer is the latest single group (574.2 ps).
The hold stage's corrections narrowed e21's skew from 137.4 to 96.2 ps;
in e22 they left it at 128.8 ps.

5 Engine sign-off
=================

The sign-off of the final database gave **SIGNOFF FAIL**: 25 passed,
failed slack, clocks and electrical, and ``goals`` open on the die area
that signoff/pending lists (excerpt in ``serow_mxu_signoff_e22.txt``; the
tile's second sign-off in ``mxu_tile_signoff_e22.txt``). Its lines read::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 16 pins over; worst _61489_/B 0.3251 ns (at most 0.32), _61405_/B 0.3248 ns (at most 0.32)
            fail slew/shift/SS: 16 pins over; worst _61489_/B 0.3251 ns (at most 0.32), _61405_/B 0.3248 ns (at most 0.32)
    FAIL  slack        40 of 42 items passed
            fail hold/func/FF: -0.001349 ns (at least 0), u_output_queue.read_pointer[0]_reg_fanout_23/QN to out_data[112]_reg/D; 3 of 24871 endpoints miss, by 0.003205 ns in all
            fail hold/shift/FF: -0.001349 ns (at least 0), u_output_queue.read_pointer[0]_reg_fanout_23/QN to out_data[112]_reg/D; 3 of 24875 endpoints miss, by 0.003205 ns in all
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk: 0.059661 ns (at most 0.05), act_hdr_valid_q_reg/CLK at 0.5585, mean 0.4989; 1 of 3338 port registers over

- Slew: the 16 pins are the loads of one net,
  ``u_config_live.config_reset_reg_fanout_5_q``, which an SDFHx1 drives
  from its QN (``_61489_`` OA21x2 and ``_61405_`` OAI21x1 among them).
  It is a clone of the compute reset's register in mxu_config_live. No
  stage repairs the slew of a flop's own output: the fix and trim stages
  resize inverters only, and the flow's own reports at SS read no miss
  on their extraction.
- Hold: three paths from the output queue's read pointer clones to the
  output registers miss by 1.3 ps at FF. The flow's own extraction read
  +4.8 ps at FF on the same database, so the trim stage's hold round (at
  less than 1 ps) did not run.
- Port skew: ``act_hdr_valid_q_reg`` is 59.7 ps after the port
  registers' mean at SS (TT 48.8, FF 44.4 ps, both within 50). The trim
  stage's SLVT swap of its two clock buffers took it from 564.2 to 558.5
  ps only; e21's same swap left it 49.0 ps after the mean.
- Passed: lock, size, design, structure, crossings, LVS, grid,
  equivalence, placement, coverage, bench (14 runs on the bench of
  0258575), mutants, gate-level simulation, RTL, parasitics, corners,
  power, IR drop (1.32% / 1.27%), routing, DRC, macros, constrained,
  exceptions, sdc and levels. Setup at SS is +3.2 ps in func
  (``r0_shift_upper[5]_reg_fanout_7`` to ``r1_magnitude_or[23]_reg``)
  and +106.6 ps in shift; TT clock-pin slew 38.5 ps.
- runs/signoff.csv was rewritten by ``--record`` and not committed.

The three misses want an ECO stage on the trim database: the reset
clone's driver one size up (or its loads split), a hold buffer or a
slower cell on the three paths with the sign-off's own margin, and the
late port register's clock leaf moved or split. None was made in this
run.

6 Own checks
============

The own checks of ``make signoff`` ran after the engine's sign-off,
and ``make scan-shift-top`` beside it. The table gives their results on
e22's final databases and sign-off parasitics.

=============================  ======  =====================================================
Check                          Result  Figures
=============================  ======  =====================================================
check-flat-timing, func SS     pass    setup +1.1 ps, hold +6.9 ps
check-flat-timing, func FF     fail    hold -1.3 ps (the sign-off's three paths)
check-flat-timing, shift       pass    SS setup +95.7, hold +27.6 ps; FF hold +7.2 ps
check-flat-clock, SS           fail    insertion 603.1 ps (590), skew 128.8 ps (100)
check-flat-clock, FF           pass    373.4 / 78.6 ps
check-stages-top               pass    in +193.0, mul +29.4, tree +76.8, acc +96.8, spread 67.4
checks (floorplan, Vt, loads)  pass    channels 10.248 to 11.976 um; SLVT 2.68%; clones +29.4 ps
check-reset-paths              pass    synth.v and 6_final.v, reset tree only
check-scan-ports               pass
check-tile-model               pass    within 5.0 ps at SS and FF
checks-test-flat               pass    both bad inputs fail as expected
scan-shift-tile, -top          pass    2 and 20 chains
four-state                     pass
=============================  ======  =====================================================

``make check-top-model`` and ``make checks-test`` were run after ``make
signoff``, because this commit's list of own checks did not hold the
first when the run began. ``check-top-model`` passed at SS and FF
(every difference within 5.0 ps), and ``checks-test`` saw all 22 bad
inputs fail as expected, the reset-path check's seven among them.

7 What e22 gives, and what stays open
=====================================

- The engine is not signed off at the current RTL: the slew, hold and
  port-skew misses of section 5 and the die-area goal (pending).
- The flat clock check fails again (insertion 603.1 ps and skew 128.8 ps
  on the flow's final report, against 590 and 100), now on both
  figures; e21's hold-stage corrections, which brought skew under 100
  ps there, did not here.
- Setup at the flow's own extraction is +3.2 ps (e21: +12.7 ps), on the
  requantizer's stage 2 after its caps moved to 48.
- The ECO and fix stages' routes still restart from about 19,000
  violations after DRT-1231, which is what made them take an hour each.
- No release run of either level was made in e22.

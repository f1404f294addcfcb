=======================================================================
Engine runs e19 and e20: clock corrections and a last hold round on e18
=======================================================================

Runs e19 and e20 take run e18's engine (``make signoff`` of 8bacfe5 from
an empty build folder, top_e18.rst) through new versions of its last
stages, to test the fixes that e18's record named for its two failed
sign-off items and its flat clock. Both are ``make signoff`` in a second
checkout of the named commit whose build folder is e18's: the content
stamps of every stage before the changed one were unchanged, so make
started at the changed stage and reused e18's tile, floorplan, placement,
tree, routes and ECO and fix stages as they were. Neither is a clean
build: release 1.1 still needs one ``make signoff`` of one commit from an
empty build folder. Figures are the flow's own reports at SS on each
stage's own parasitics unless named otherwise; logs are kept outside the
repository.

1 What changed
==============

- Commit 97ef012, hold stage (``eco_hold.tcl``): three clock corrections
  ahead of the hold repair, so that the repair and the stage's route take
  them in.

  - A clock leaf whose register pins read more than 50 ps of slew at SS
    has its driver moved to the centre of its loads (e18: the 13
    read-pointer copies of the output queue at 100.9 to 111.9 ps at SS,
    107.0 ps at TT in sign-off; every other register pin 35 ps or less).
  - A strip gate whose earliest register leads the flat mean by more than
    40 ps gets up to three delay pads, BUFx2 in RVT or, for a smaller
    step, in SLVT, chosen so that its lead comes closest to 35 ps. Each
    pad is counted at the median delay of the strip pads that the tree
    stage built.
  - A tile whose latest flop (pin arrival plus the view's derated tree)
    is later than 580 ps at SS gets up to three clock buffers ahead of
    its pin, each driving ten pins or fewer, swapped to SLVT.

  The same commit lets ``make signoff`` run the engine's scan shift beside
  the engine's sign-off.
- Commit eff33ad, trim stage (``eco_trim.tcl``): after the port-register
  trim, a last hold round (buffers at a 5 ps margin, merged mode, and an
  incremental route with the hold stage's handling of DRT-1231), only
  where the hold stage's extraction shows less than 1 ps of hold at FF or
  SS; and the views stage's typical session reports the clock-pin slew at
  TT against 60 ps (``reports/6_clock_slew_tt.txt``).

2 Run e19: the hold stage with the clock corrections
====================================================

``make signoff`` of 97ef012 (17:21 UTC) started at the hold stage. Its
log (``5_hold.txt``) on the fix stage's extraction, before the repair:

- The far leaf: ``clkbuf_2_0__f_clk_free_south_east_clk_regs`` (BUFx12f,
  13 clock pins up to 111.7 ps at SS) moved from (151.3, 114.2) to
  (162.3, 11.6) um, the centre of its flops.
- Strip pads: the RVT pads that the tree stage built read 26.3 ps (median), the SLVT pad
  17.3 ps. Ten of the twelve strip gates led the flat mean (512.8 ps
  midway) by 44.4 to 73.9 ps and got pads: ``g_act[1]`` (73.9 ps) two
  SLVT pads, ``g_act[6]`` (59.4 ps) one RVT pad, eight others one SLVT
  pad each; 11 pads, estimated leads 27.1 to 39.3 ps. ``g_act[2]``
  (41.8 ps) and ``g_wgt[0]`` (31.2 ps) got none.
- Tile (1, 0): 591.3 ps; its pad ``clk_pad_96`` to SLVT gave 570.8 ps.
  No other tile was over 580 ps.

The hold repair then added 284 cells (hold at FF -13.1 to +5.0 ps) and
the route ended with 0 violations in 2472 s. On the stage's own
extraction: setup +11.5 ps, hold +0.5 ps at SS and **-5.5 ps at FF**, no
electrical miss. The clock table (SS, late): strips 500.3 to 523.1 ps
(473.4 in e18), tiles latest 540.1 to 579.0 ps, insertion 586.9 ps and
skew 93.8 ps over every flop (591.3 and 117.9 in e18).

The hold miss: ``u_output_queue.read_pointer[0]_reg_fanout_20`` into
``out_data[112]_reg`` and three more ``out_data`` bits, whose capture
clock (through the send gate behind ``clk_feed_south_west_2_0``) comes
82 ps after the launch at FF. The fix stage's extraction read -9.1 ps on
that path; the repair put it at +5.0 ps before the route, and after the
route it read -5.5 ps. The clocks at both ends moved by less than 1 ps
(launch 272.7 ps, capture 353.9 and 354.6 ps), so the loss lies in the
data path as routed, not in the clock corrections. In e18 the same stage
lost 3.3 ps in the same way (+5.0 ps before its route, +1.7 ps after).

Since the trim stage after it does not repair hold, e19 was stopped after
its views stage, before the engine's sign-off; the tile's sign-off run,
which ran beside it, was stopped with it. A trim by Vt alone (each cell
of the worst hold paths, from the endpoint back to the launching flop,
swapped to the next slower Vt if setup kept 10 ps) was then tried on
e19's hold stage outside the flow: it helped no endpoint, since those
paths are RVT already. A first version of that trim, which walked the
whole path, slowed H-tree trunk buffers, and was corrected to stop at
the clock network before it was run again; neither version was
committed.

3 Run e20: the trim stage's hold round
======================================

``make signoff`` of eff33ad (18:32 UTC) on e19's build started at the
trim stage, with the tile's sign-off beside it again (its folder had been
emptied when e19 was stopped).

- Trim stage (2521 s). The port-register trim swapped one leaf to SLVT
  (``act_hdr_valid_q_reg``, 548.0 to 540.0 ps against a mean of
  502.9 ps, as in e18). The hold stage's extraction read hold +0.5 ps at
  SS and -5.5 ps at FF in the merged mode, so the hold round ran: 151
  endpoints under the 5 ps margin, 89 hold buffers, and a route that
  ended with 0 violations. On the stage's own extraction, func: setup
  +11.5 ps at SS, hold +5.3 ps at SS and +3.0 ps at FF, no slew,
  capacitance or fan-out miss (``5_trim_electrical.txt`` empty). Clock
  table (SS, late): strips 500.3 to 523.1 ps, tiles latest 540.1 to
  579.0 ps, insertion 587.0 ps, skew 94.0 ps.
- Views stage: the new TT report reads 0 of 8,703 clock pins over 60 ps,
  worst 41.1 ps (a tile's clk pin); on e18's final database the same
  report read 13 pins, worst 107.0 ps, as sign-off did.
- Tile sign-off (t10, again): **SIGNOFF PASS**, 27 checks.

4 Engine sign-off of e20
========================

``signoff run signoff/serow_mxu.toml -j 8 --record`` on e20's final
database (excerpt ``serow_mxu_signoff_e20.txt``) gave **SIGNOFF FAIL**:
27 checks passed, ``clocks`` failed and ``goals`` is open (the die area,
in signoff/pending). ``clocks`` failed only on two pending rows of
commit eff33ad's signoff/pending, whose items now pass ("nothing fails
under the pending row ... remove the row"):

- Port-register skew at SS: **38.2 ps** against 50 (e18: 58.2 ps),
  earliest ``act_data_q[185]_reg`` at 464.7 ps against a mean of
  502.8 ps, 0 of 3,339 over; TT 36.5 ps and FF 37.3 ps, both from the
  late side (``act_hdr_valid_q_reg``).
- Clock-pin slew at TT: **29.4 ps** against 60 (e18: 107.0 ps), 0 of
  8,683 pins over.

Every other item passed: setup **+11.5 ps** at SS (requantizer), hold
+5.3 ps at SS and **+1.9 ps** at FF (``read_pointer[0]_reg_fanout_7``
into ``out_data[34]_reg``) in both modes, no slew, capacitance or
fan-out miss (worst data slew 311.4 ps at SS against 320), IR drop
1.32% (VDD) and 1.28% (VSS) against 1.6% (the SRAMs' current is an
estimate), DRC, LVS, routing, equivalence, bench, coverage and mutants.
After the run the two rows were taken out of signoff/pending, which
leaves only the die-area goal open under ``signoff``. A full sign-off
run with the new signoff/pending was not made, so e20's verdict stays as
recorded above. ``signoff run --only clocks,goals`` (no sign-off by its
own terms) on e20's database with the new signoff/pending (commit
a642d7f) gave ``clocks`` PASS, 16 of 16 items; its ``goals`` ended in
errors, since their figures come from checks that such a run leaves out
(bench, size), so it says nothing about the goals.

5 Own checks of e20
===================

``make signoff`` went on to the own checks, the engine's scan shift
beside the engine's sign-off:

==========================  ======  ============================================================
Check                       Result  Figure
==========================  ======  ============================================================
stage table, engine (flat)  pass    in +184.8, mul +49.0, tree +76.8, acc +96.8 ps, spread 47.9 ps
flat timing, func, SS       pass    setup +11.5 ps, hold +5.3 ps
flat timing, func, FF       pass    setup +240.6 ps, hold +1.9 ps
flat timing, shift, SS      pass    setup +22.6 ps, hold +27.3 ps
flat timing, shift, FF      pass    setup +410.7 ps, hold +6.1 ps
flat clock, SS              pass    insertion 587.0 ps against 590, skew 94.0 ps against 100
flat clock, FF              pass    insertion 374.9 ps, skew 73.7 ps
loads and clone list        pass    worst QN slack after cloning +12.2 ps; final flat +49.0 ps
tile model                  pass    every difference within 5.0 ps at SS and FF
Vt mix                      pass    SLVT 2.69% of 312,189 cells (final databases)
floorplan, engine           fail    a tile channel of 12.024 um (e18's floorplan, unchanged)
tile stages and floorplan   pass    also the scan inputs and the flat checks' own tests
scan shift, both levels     pass    tile 2 and engine 20 chains, 0 errors
four-state                  pass
==========================  ======  ============================================================

The generated tables runs/serow_mxu_stages.txt and
runs/serow_mxu_clones.txt were written again from e20's sign-off data
(``make check-stages-top check-loads`` in the project's checkout, after
the run).

The flat clock passes for the first time: its earliest flop is now
``ctl_exp_a[0]_reg_fanout_5`` (493.1 ps) and its latest
``u_sequencer.pending_exp_a[7]_reg`` (587.0 ps), against
``act_data_q[185]_reg`` at 473.5 ps and a flop of tile (1, 0) at
590.6 ps in e18. The mul stage lost 16.7 ps to the strip pads (the
strips launch later), and still meets with 49.0 ps. ``make signoff``
ended at 20:39 UTC, 2 hours 7 minutes after it started, with exit
status 2 from the engine's sign-off (the two stale pending rows) and
``check-floorplan-top``.

6 Committed for the next clean build, not yet in a full run
===========================================================

e19 and e20 reuse e18's stages up to the fix stage, so two of e18's
misses lie in stages they did not rerun. Commit 027d20f changes those
stages, and commit e372616 the engine's thread count; each change was run
alone, outside the build folder, on e18's or e19's inputs:

- Floorplan: the nominal channel between tile columns is one site under
  12 um (11.934 um), and the stage reads the channels back after
  ``place_macro`` and stops if one passes 12 um. Alone on e18's
  synthesis and tile views: outline 290.520 x 342.900 um (99,619 um2),
  channels 10.248 to 11.976 um.
- Tree stage: the clock buffers that the balance leaves driving nothing
  are taken out there, before any wire is routed. Alone on e18's
  placement it took out the same 13 buffers that e18's fix stage removed
  after the route, and its clock table read the west tiles' pins 1.3 to
  3.0 ps earlier than e18's tree stage (insertion 622.5 ps against 628.5
  ps, both on placement estimates before the tree stage's repair). In
  e18, taking them out in the fix stage rerouted the west H-tree leaves
  (``clk_leaf_north_west_clk`` and ``clk_leaf_south_west_clk``), whose
  70 um runs went from M6 to M4 (read from the ECO stage's and the fix
  stage's databases), and tile (1, 0)'s clock pin came 19.3 ps later.
  The fix stage keeps its own removal as a guard.
- Thread count (commit e372616): the engine's stages run at 12 threads
  instead of the kit's 8, and the tile's sign-off beside them at 3 jobs.
  e20's trim stage, run again at 12 threads on e19's hold stage outside
  the build folder, took 31.1 minutes against 42.0 (detailed route 24.5
  against 34.9), its detailed router peaked at 30.9 GB against 29.8
  (31.7 GB for the whole stage at 12 threads), and it gave the same
  figures (89 buffers, setup +11.5 ps, hold +5.3 ps at SS and +3.0 ps at
  FF, 0 violations).

- Shared ECO route (commit 0f28f21): the ECO, fix, hold and trim stages
  legalize and route through one file (``flow/top/eco_route.tcl``), and
  the tree and fix stages take out idle clock buffers through one
  procedure. The ECO stage changes in two ways. A Vt-only swap now keeps
  its wires, as in the other stages. On DRT-1231 only the named pin's
  cell loses its nets' wires; the old clearing of every cell on the
  pin's net took a scan-enable tree net in e18, whose route then
  restarted from 17,625 violations. Each stage script was run end to end
  on e18's or e19's inputs with routing, placement, repair and
  extraction stubbed: no Tcl error, the fix stage found e18's 13 idle
  buffers, and the hold stage made its 11 pads and one leaf move. No
  route has run through the shared file yet.

The flat clock's and the sign-off's clock items now pass on e20, whose
west leaves still run on M4: the SLVT swap ahead of tile (1, 0) made up
for it there.

7 What e19 and e20 give, and next
=================================

On e18's floorplan, placement, tree and routes, the new hold and trim
stages close every sign-off item of the engine but the die-area goal,
and every own check but the floorplan's channel, which the floorplan
stage of 027d20f corrects. This is not release 1.1: the database was not
built by one ``make signoff`` from an empty build folder, and the
floorplan and tree-stage changes have run only alone.

Next, in this order:

- One clean ``make signoff`` of the latest commit from an empty build
  folder, started at the beginning of a session. By e18's stage times,
  with the scan shift beside the sign-off, the trim stage's hold round
  and 12 threads, it should take about five and a half hours; none of
  that estimate has been measured as a whole. Its tree stage no longer
  reroutes the west H-tree leaves later, so the tile corrections of the
  hold stage may find nothing to do, and the strip pads and the far leaf
  will be decided on that run's own routes.
- The die-area goal (99,619 um2 by 027d20f's floorplan against 95,000):
  10 um channels with M6 now used were not tried.
- The sign-off hold margin at FF is 1.9 ps, on the output queue's
  read-pointer copies into ``out_data``, whose capture comes 82 ps after
  the launch at FF; the trim stage's round repaired it with buffers, not
  at that skew.

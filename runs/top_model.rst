====================================================
Engine views with derated margins and the scan arcs
====================================================

The die times each engine through its Liberty views at SS, TT and FF.
This record covers the view stage of flow/top/views.tcl as changed here
and its check, ``make check-top-model``. Run e22's flow wrote its views
with the new stage; the check and the old recipe were run on e22's final
database (6_final.odb with 6_final.spef) and before that on its routed
one (5_route.odb with 5_route.spef), in a scratch folder. Times are in
ps.

1 Cause
=======

The view stage wrote each view with one ``write_timing_model`` under
constraints/serow_mxu/func.sdc less its ``set_driving_cell`` lines. That
is the recipe whose faults runs/tile_model.rst records for the tile, and
the engine's views had the same ones.

- ``write_timing_model`` sets the derates aside, so no setup or hold
  value held the 5% OCV of the data path and of the clock path to the
  strip registers. Against the new views at their smallest grid point
  (data 5 ps, clk 10 ps), the old views' setup values on e22's final
  database were 18.5 to 45.8 ps too small at SS (median 28.0 ps) and 11.7
  to 30.4 ps at FF, and their hold values 15.8 to 42.8 ps (SS) and 10.0
  to 24.7 ps (FF).
- func.sdc sets 5 fF on every output before ``at_mean_arrival`` times the
  design, and that load stayed in every clock-to-output arc after
  ``write_timing_model`` set it aside. ``out_data[0]`` at 1.44 fF read
  638.6 ps in the old SS view and 627.2 ps in the new one at a 10 ps clk
  (394.6 and 390.2 ps at FF).
- ``scan_en`` and ``test_mode`` were held at 0 and the compute chains'
  ``scan_in`` were false-pathed, so no scan port had an arc, and no view
  covered the shift mode: 42 port checks without an arc in all.

Two more faults came to light with the check. ``set_max_delay
-ignore_clock_latency`` bounds the reset ports, but the model took their
setup from the clock edge less the capture latency: ``rst_n`` read
-488.3 ps in the old SS view and 343.7 ps in the new one (at 5 and 10
ps). And every arc
was scalar, read at an ideal edge on every pin, so the clock tree path
missed up to 20.8 ps at a 100 ps clk.

The check's report on the old SS view of the final database reads::

    FAIL  top_model: 1 unparsed line(s) in the view, first 83: area : 44248.844
    FAIL  top_model: clk input setup slack timed on one side only at 22 pin(s): rst_n (flat only), scan_en (flat only), test_mode (flat only), scan_in[18] (flat only)
    FAIL  top_model: 42 port check(s) without an arc: scan_en (no setup, view), scan_en (no hold, view), test_mode (no setup, view), test_mode (no hold, view), scan_in[18] (no setup, view), scan_in[18] (no hold, view)
    FAIL  top_model: clk input setup slack differs by up to 866.1 ps, over 5.0
    FAIL  top_model: clk input hold slack differs by up to 52.2 ps, over 5.0
    FAIL  top_model: clk latest clock latency differs by up to 20.8 ps, over 5.0
    FAIL  top_model: clk output setup slack differs by up to 11.6 ps, over 5.0

2 Fix
=====

The view stage now follows the tile's. constraints/serow_mxu/views.sdc
merges both modes: ``scan_en`` and ``test_mode`` are free, the resets
keep the bound of the mode files, the derates are those of func.sdc, and
there is no driving cell, output load or uncertainty. For each corner, in
a session of its own:

1. ``write_timing_model`` is called once for each clk transition of 10,
   40, 80 and 150 ps, with ``ring_clk`` at the same transition. The models
   give the arcs, the clock-to-output tables and the clock tree paths,
   underated, because STA derates these at the die.
2. flow/top/view_margins.tcl reads the margins flat in sta, on the
   engine's netlist with the sixteen tiles' own netlists and parasitics,
   at data transitions of 5, 80, 200, 300 and 400 ps. Each clock in turn
   launches every input at its edge, with the paths between the clocks
   cut. Setup is the bound less the derated slack (the clock period, or
   1000 ps for the resets), hold the negative slack.
3. flow/top/merge_views.py writes the setup and hold tables over
   constrained pin transition x related pin transition, the
   clock-to-output tables over clk transition x load and the clock tree
   paths over clk transition. It fails on an arc without a margin, a
   margin without an arc and any arc of another kind, and it adds the
   semicolon that ``write_timing_model`` leaves off the cell's area.

The margins are read flat because the tile's view lumps the load of its
clk pin. On e22's clock tree database (4_cts.odb with estimated
parasitics), margins read through the tile views put the compute chains'
``scan_in`` pins, which drive tile pins directly, 6.2 to 8.1 ps kinder
than flat timing. There ``clk_pad_78`` drives tile (0,3) at 7.83 fF and
63.4 ps through the view and at 6.76 fF and 56.5 ps flat. Every path into
a tile is timed the same way wherever the tile views are used, sign-off
of the engine included.

The views keep their names, library names and the cell ``serow_mxu``.
The view stage no longer writes views/serow_mxu.sdc, which held the
view session's own constraints and which nothing read.

3 Check
=======

scripts/checks/top_model.tcl times the view in a wrapper with the
netlist's own ports and then the engine flat (its netlist from the same
database, 16 tile netlists, both levels' parasitics), both under
views.sdc, at data transitions of 30, 150, 250 and 350 ps and clk
transitions of 20, 60 and 100 ps, between the view's grid points. Inputs
arrive and outputs are required at the edge of each clock in turn, into
5 fF. It judges input setup and hold slack and output setup slack pin by
pin, and the earliest and latest clock latency against the view's clock
tree paths with the derates. It fails on a missing input, an unparsed
line of the view, a pin timed on one side only and a port without a
setup check, a hold check (every input but the resets) or a
clock-to-output path.

The tolerance is the tile check's 5 ps. On the new views the largest
difference was 2.4 ps (interpolation between grid points and the
difference between the view session's delay calculation and sta's),
well below the old views' differences in section 4. Output hold is listed
and not judged, because a clock-to-output arc holds the latest path
only, which min analysis reads too.

4 Before and after
==================

The table gives the check's largest difference between view and flat
timing over its points, for ``clk`` and ``ring_clk``, on e22's final
database. The new views are those that e22's flow wrote. The old views
are those of the recipe at eaaa036, run unchanged apart from its thread
count.

=============================  ==========  ==========  ==========  ==========
Item                           old SS      new SS      old FF      new FF
=============================  ==========  ==========  ==========  ==========
Port checks without an arc     42          0           42          0
Input setup slack, clk         866.1       2.4         554.6       2.0
Input hold slack, clk          52.2        2.2         29.9        1.8
Input setup slack, ring_clk    703.5       2.4         419.3       1.9
Input hold slack, ring_clk     38.7        2.1         27.1        1.7
Latest clock latency, clk      20.8        0.3         11.9        0.5
Earliest clock latency, clk    19.0        0.3         10.8        0.4
Output setup slack, clk        11.6        0.8         7.1         1.3
Output setup slack, ring_clk   12.8        0.4         6.1         0.4
Output hold, not judged        44.1        38.6        22.1        21.6
Unparsed lines                 1           0           1           0
Check                          FAIL        PASS        FAIL        PASS
=============================  ==========  ==========  ==========  ==========

The old views' largest input setup differences are the resets' (section
1). With the new views the worst slack of each side agrees within 2.0 ps
at every point, for example at SS::

      clock      clk  data  check      flat      view    diff   largest  pin
      clk        100   150  setup     213.9     215.9    +2.0       2.4  scan_in[1]
      clk        100   150  hold     -494.9    -495.4    -0.5       2.2  scan_in[1]

    PASS  top_model: every difference within 5.0 ps

On the routed database the verdicts were the same: the new views within
2.5 ps (SS) and 2.0 ps (FF), the old ones failing every item but the two
``ring_clk`` latencies at FF. Through a view, hold at the engine's outputs reads
up to 38.6 ps (SS) and 21.6 ps (FF) better than flat, at ``scan_out[8]``,
because the arc holds the latest path.

5 What was run
==============

=====================================  ==========================================
Run                                    Result
=====================================  ==========================================
e22's view stage (12 threads)          SS, TT and FF views in 267, 252 and 239 s;
                                       TT clock pins 0 of 8,808 over 60 ps,
                                       worst 41.6 ps
top_model.tcl, e22's views             PASS at SS and FF, 5.1 and 5.2 min
old recipe on 6_final, SS and FF       FAIL at SS and FF (section 4)
views.tcl on 5_route, SS, FF and TT    views in 12.0, 9.8 and 7.1 min
top_model.tcl on 5_route               new views PASS, old views FAIL, at SS
                                       and FF
top_model.tcl, damaged SS view         FAIL: the area line without its
                                       semicolon, ``act_data[5]`` without arcs,
                                       ``out_data[3]`` without its arc
top_model.tcl, no view                 FAIL: cannot run, the view is missing
=====================================  ==========================================

Apart from e22's own view stage, every run used 2 threads, one engine
session at a time, in a scratch folder that read e22's databases. The
first version of the stage read the margins through the tile views; on
4_cts.odb it failed the check at SS (input setup 8.1 ps at
``scan_in[6]``), which led to the flat margins of section 2.

6 Not run
=========

``make check-top-model`` itself was not run, since it writes into the
build folder; the script it runs was run with the same inputs. The TT
view is written as the others and read by nothing in the flow, and the
check does not compare it. The check times the merged mode, whose
margins hold the paths of both modes, and does not compare the views
with the functional and shift modes apart. Beyond the grid (data above
400 ps, clk above 150 ps) STA extrapolates the tables. The views still
list VDD and VSS as input pins without arcs, as before.

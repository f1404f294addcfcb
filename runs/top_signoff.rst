=============================
Engine sign-off of run e6
=============================

``make signoff`` was run in a fresh clone of the project (an empty
``build/``), first at commit 9d804af, after the clone had built the tile
(run t6) and the engine (run e6) with ``make signoff-tile`` and ``make top``
from commits e780856 to 9d804af. Both levels' sign-off ran side by side.

First whole run
===============

The tile passed again. The engine's run failed crossings, grid, slack and
electrical before it was ended (42 minutes in) to rebuild its final
database:

::

    FAIL  crossings    1 of 2 items passed, 147 s
            fail unlisted/func: 645 crossings with no [[crossing]] entry: ...
    FAIL  grid         6 of 7 items passed, 1192 s
            fail pins: 1360 supply pins are on no net of their kind (global_connect ties cells that were added late): clk_trunk_0/VDD, ...

The crossing schemes of the configuration handshake, the two resets, the
shadow (qualified by the synchronized request) and the scan inputs (static
in functional mode) were added to signoff/serow_mxu.toml, and
``--only crossings`` then passed 7 of 7 items. The 1,360 open supply pins
belong to the dont_touch H-tree and padding buffers, which global_connect
skips (ODB-0369); a finish stage (flow/top/finish.tcl) ties them and writes
the final database, and the views and GDS were rebuilt from it.

Second whole run
================

``make signoff`` was started again at commit 0a1397f. Only the finish
stage, the views and the stream were rebuilt. The tile:

::

    SIGNOFF PASS mxu_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

The engine's failing checks:

::

    FAIL  slack        32 of 42 items passed, 1372 s
            fail setup/func/SS: -0.28885 ns (at least 0), act_data[966] to act_data_q[966]_reg_tile_3_3/D; 687 of 35281 endpoints miss, by 33.2 ns in all
            fail output_setup/func/SS: -0.000547 ns (at least 0), u_input_stage.g_wgt[0].block_q[115]_reg_tile_2_0/QN to scan_out[11]
            fail hold/func/SS: -0.094103 ns (at least 0), u_requantizer.g_shift[10].total[2]_reg_fanout_7/QN to u_requantizer.g_round[9].fraction_k[6]_reg/SI; 1476 of 35266 endpoints miss
            fail hold/func/FF: -0.084863 ns (at least 0), u_requantizer.r2_value[345]_reg/QN to u_requantizer.g_round[9].fraction_k[0]_reg/SI; 3840 of 35266 endpoints miss
    FAIL  electrical   7 of 13 items passed, 1369 s
            fail slew/func/SS: 92 pins over; worst act_data_q[966]_reg_tile_3_3/D 0.4066 ns (at most 0.32), wire16601/A 0.3997 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed, 2093 s
            fail drop/VDD: 1.9384 % (at most 1.6), 13.6 mV at u_drain.g_sram[3].u_sram.u_macro (229.274, 22.272)
            fail drop/VSS: 2.7549 % (at most 1.6), 19.3 mV at u_drain.g_sram[3].u_sram.u_macro (229.274, 21.888)

The run's verdict, with the five failed checks:

::

    PASS  drc          3 of 3 items passed, 3697 s
    PASS  mutants      2 of 2 items passed, 3720 s
    FAIL  clocks       11 of 16 items passed, 3435 s
            fail port_skew/func/SS/clk: 0.07885 ns (at most 0.05), u_requantizer.g_round[9].fraction_k[14]_reg/CLK at 0.6273, mean 0.5485; 14 of 8361 port registers over
            fail slew/func/TT: 169.81 ps (at most 60), u_sequencer.pending_exp_w[1]_reg/CLK; 105 of 13953 pins over
    FAIL  levels       0 of 1 items passed, 0 s
            fail mxu_tile: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL serow_mxu (not signed off): 23 passed; failed: ir, slack, clocks, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The levels check failed twice over: the tile's run, side by side, had
emptied its folder when the top's check read it, and the top named
views/mxu_tile.gds, a second write of the tile's stream whose bytes differ
from the final.gds that the tile's run judged. With the top naming
final.gds, ``--only levels`` passed (1 of 1), and make signoff judges the
tile first again.

Own checks
==========

The own checks ran after both sign-off runs (build/checks/ of the clone).
The flat checks first failed to run, since openroad's link flattened the
tiles into the top block; they were moved to sta and rerun by hand, one
session a mode and corner, on the same sign-off outputs.

==============================  ==========================================================
Check                           Result on run e6
==============================  ==========================================================
check-floorplan-tile            PASS
check-floorplan-top             FAIL: 6,005 scan flops whose SE is not traced to scan_en
check-vt                        PASS: SLVT 3.49% over all levels (placement)
check-loads                     FAIL: 222 registers at 25 loads (24 after the split, plus SI)
check-stages-tile               PASS: spread 114.7 ps
check-stages-top                FAIL: in stage -315.9 ps
check-scan-ports                PASS: 19 engine and 2 tile scan inputs reach scan data only
check-flat-timing               FAIL: func setup -281.6 ps SS, hold -94.1 SS, -84.9 FF;
                                shift hold -40.5 SS, -46.1 FF
check-flat-clock                FAIL at SS: insertion 683.2 ps, skew 148.6 ps over 24,607
                                flops; FF 435.9 and 116.9 ps (reported only)
checks-test-flat                each flat check fails on its bad input
scan-shift-tile, four-state     PASS
scan-shift-top                  PASS: 20 chains, 25,213 flops, 4 synchronizer flops excepted
==============================  ==========================================================

Diagnosis and next fixes
========================

* Setup: the activation broadcast runs from the west edge to the clones of
  tile (3, 3), 270 um, with buffers only in the channels, and the clone
  gates' enables come from act_valid through the same budget. Setup repair
  on global-route parasitics (which took it from -244.6 to -162.9 ps in an
  earlier attempt) was left out for its 15 minutes. Next: that repair, with
  repair_design held to a wire length that puts a buffer in every channel.
* Slew: the same wires; the same fix.
* Hold: scan shift paths into the requantizer, on a clock that spreads 134
  ps when routed. Next: hold repair after routing as a scripted stage.
* Loads: split registers to 23 functional loads, leaving one for the SI.
* Clock: the flat insertion and skew exceed the flow's own report, which
  reads the tiles' tree from their Liberty; balance on routed parasitics.
* IR drop: each SRAM's 5 mW enters through the M5-to-M8 stacks that run e6
  held to three cut rows for the sake of M6 over the tiles. Next: full
  arrays in the SRAM grid only.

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
* IR drop: each SRAM's 5 mW enters through the M5-to-M8 stacks that run e6
  held to three cut rows for the sake of M6 over the tiles. Next: full
  arrays in the SRAM grid only.

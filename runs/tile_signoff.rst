=====================================
Tile sign-off runs on t4 and t5
=====================================

``signoff run signoff/mxu_tile.toml`` was run whole three times on the
routed tile. The tile is tested where it stands, by the engine's bench with
the sixteen tile instances.

First run (t4)
==============

The first whole run failed bench, coverage, power, ir, gatesim and mutants,
all for one cause, and two checks of the configuration:

::

    ERROR bench        0 of 1 items passed, 60 s
            error run: the bench does not build: %Error-MODMISSING: rtl/mxu_sram.sv:14:3: Cannot find file containing module: 'fakeram_256x64'
    FAIL  electrical   12 of 13 items passed, 84 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[1], scan_out[0], scan_out[1]
    FAIL  sdc          16 of 20 items passed, 149 s
            fail input_delay/func: scan_in[0], scan_in[1]: no [[timing.port]] gives input_ns

The tile configuration then named the SRAM model as a macro (the bench runs
the whole engine), gave the scan ports budgets (commit fb11a87), and the
tile flow buffered the scan ports where the chains are stitched (e2cb977,
run t5).

Run on t5
=========

The run on t5 (commit af91eca of the bench) passed 25 checks and failed
only gatesim:

::

    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  gatesim      0 of 18 items passed
            fail synth/test=workload: fails from seed2: BENCH FAIL (3 errors), after: ERROR t=1000 cycle=1: out_valid while out_active is low
    figures: setup_slack_ns=0.062952 hold_slack_ns=0.013537 power_mw=0.64702 ir_drop_pct=0.0711

Gate simulation starts the netlist from random states, and the bench judged
``out_valid`` in the first cycle, before the compute reset had reached the
output queue. The bench now judges outputs only after out_active has been
low with the reset held for more than 8 clk edges, the bound that the
interface gives. The mutant draw left one control survivor (``reset_q``
stuck at 0 in the tile), within the bar of 14 of 20.

Signed-off run (t5, bench 0370e9e)
==================================

The whole run after that bench change gave the verdict below (also written
to ``runs/signoff.csv`` with ``--record``):

::

    PASS  gatesim      18 of 18 items passed, 1293 s
    PASS  drc          3 of 3 items passed, 1316 s
    PASS  mutants      2 of 2 items passed, 1418 s
            note: survivor 90 (control): rtl/tile/mxu_tile.sv:35: reset_q stuck at 0
            note: survivor 92 (control): rtl/tile/mxu_tile.sv:82: act_valid stuck at 1 in 'act_valid & wgt_valid', in the logic of mul_enable
            note: survivor 93 (control): rtl/tile/mxu_tile.sv:197: beat_q stuck at 1 in 'beat_q & last_q', in the logic of result_enable
    SIGNOFF PASS mxu_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The three surviving mutants have not yet been answered with better tests.
Survivor 92 only clocks the mul registers on beats that the tree stage
then ignores, so it changes power and nothing at the ports. Survivors 90
and 93 need a tile control input that the top never drives (a flag without
its beat, or a control pin left unknown at reset), so no test from the
engine's ports reaches them; the tile unit test in ``tests/unit/tile``
drives such inputs but is not one of the sign-off benches.

Run t6: the tile from a fresh clone
===================================

Run t6 rebuilt the tile with ``make signoff-tile`` in a fresh clone of
commit e780856, with an empty ``build/``, and ran its sign-off whole. The
flow's inputs are those of run t5; the routed database differs slightly
(9 um more wire), and the verdict is the same. Lock is not applicable in a
clone outside the project's folder, since the locked copy is not beside it.

::

    PASS  slack        30 of 30 items passed, 34 s
    PASS  drc          3 of 3 items passed, 1077 s
    PASS  ir           2 of 2 items passed, 1101 s
    PASS  gatesim      18 of 18 items passed, 1114 s
    PASS  mutants      2 of 2 items passed, 1193 s
    figures: ... wire_length_um=55315 power_mw=0.64705 period_ns=1 setup_slack_ns=0.065389 hold_slack_ns=0.013504 ...
    SIGNOFF PASS mxu_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults

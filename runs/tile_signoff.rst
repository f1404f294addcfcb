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

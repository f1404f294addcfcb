=====================================
Engine runs e0 to e2: placement
=====================================

The engine was synthesized with ``mxu_tile`` as a black box, floorplanned
from the tile and SRAM LEFs, and placed with the input registers cloned
once per tile. Run e0 used a provisional 72 um tile abstract and is kept
only because it showed the flow working end to end. Runs e1 and e2 use the
tile views of the tile flow (57.24 um tile).

Floorplan
=========

The outline is computed at run time from the LEF sizes: 273.2 x 316.2 um
with the 57.24 um tile (the same script gives 332 x 375 um for the planned
72 um tile). ``make check-floorplan-top`` on the placed database of run e2
reported these lines:

::

    tiles R0 in a 4 x 4 grid, channels 10.04 to 10.28 um (at most 12)
    SRAMs MY/R0, pairs facing across a drain channel of about 24 um
    clock pin 4.97 um from the middle of the south edge
    routing M7 against the limit of M7
    PASS  floorplan

Cloning
=======

After global placement each input register and the tile control registers
of the sequencer were cloned once per tile that they feed and placed in the
channel beside the tile: 6,864 clones of 1,653 registers, and 64 copies of
the input clock gates. The worst slack at the clones' D inputs went from
+210 ps to -10.7 ps, because the broadcast wire now lies ahead of the clone
inside the port budget, as the plan intends, and the worst slack from their
outputs from -20 ps to +10 ps. The list is written to
``build/serow_mxu/reports/clones.txt`` and read by ``make check-loads``.

Figures
=======

The table gives the placement figures of the runs (SS setup, FF hold, ideal
clocks).

====  =======  ======================  ========  ========  ========  =========
Run   Commit   Stage                   WNS (ps)  TNS (ps)  Hold      Area um^2
====  =======  ======================  ========  ========  ========  =========
e1    2ea4cbe  placement               -9.7      -9.7      -8.7      65,076
e2    1c1a576  global placement        -20.3     -32.7     -13.9     60,709
e2    1c1a576  placement               -10.7     -20.4     -8.4      65,323
====  =======  ======================  ========  ========  ========  =========

The three setup misses at placement are ``wgt_valid`` to its clone at tile
(0,3), ``scan_in[6]`` to tile (0,3), and a drain register to SRAM 3. The
tile column chains enter at tile row 0 on the north side while the scan
ports are on the south edge, which makes one of them a 300 um wire.

Not met or not checked
======================

``make check-loads`` on run e2 failed: synthesis merged the reset tree's
group registers, so ``u_config_live.config_reset_reg`` drives 314 loads
against 24. The top flow clones only the input and control registers, not
every register over 24 loads as the tile flow does; that is the next fix.

=======================
Serow-MXU design review
=======================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below was shown with a failing case and led to a
fix in the plan or the specification. The last column names the tests and
checks that cover it, as they stand in the repository: the bench runs of
tb/serow_mxu_tb.sv (by their ``+test=`` name), the cases in tests/cases,
the unit test in tests/unit/tile and the scripts in scripts/. Where a part
of a finding has no test or check yet, it says so.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - #
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - R1
     - With pass boundaries kept by a beat count alone, one lone ``act_valid``
       in a pass of 4 beats shifts every later pass by one beat for good. A
       compute reset in mid-pass does the same.
     - high
     - The first beat with both headers pending always opens a pass. An open
       pass is then closed short and flagged, and a beat with no pass is
       discarded and flagged.
     - model self-test (sequencer checks); bench runs errors (lone valids in
       mid-pass, early and missing headers, beats with no pass), random
       (lone valids and stray headers) and resets (compute reset in
       mid-traffic); case short_pass_drain
   * - R2
     - A toggle synchronizer made a reset of either domain alone look like a
       configuration update, depending on the parity of past updates.
     - high
     - Four-phase request and acknowledge with a copy only on a rising
       request while armed. A ring reset clears the chain and request only.
     - bench run resets: a compute reset at each of 64 clk cycles after an
       update, a ring reset at 16 points after an update with the copy told
       by a status bit and the rounding lanes, an update at the 1st edge
       after a ring reset falls (taken whole) and at the 2nd (ignored), and
       each reset alone in mid-traffic; bench run reset_edges: both resets
       together at each of 64 clk cycles after an update, a ring reset at 16
       points after an update followed by an update at the first ready ring
       edge, a compute reset 4.55 ns before to 6.45 ns after an update
       followed by its repeat once ``out_active`` rises, and the status and
       ring state that each reset alone must keep; make check-reset-paths
       (the ring reset reaches the update only through registers)
   * - R3
     - ``pass_blocks`` = 2 overlaps drains on the single SRAM port,
       ``sweep_groups`` = 65 wraps the address, and a zero seed locks its
       LFSR.
     - medium
     - Legal reset values. Both fields are clamped and flagged at the copy,
       and a zero seed is loaded as 1.
     - model self-test (copy checks); case config_clamp; bench run config
       (``pass_blocks`` 0, 2, 3, 65, 127, ``sweep_groups`` 0, 65, 511, zero
       seeds); bench run sweeps (zero and mixed seeds)
   * - R4
     - A compute reset alone restored 8 credits while the consumer was full,
       so 4 blocks went into a full consumer.
     - medium
     - The count is 0 after reset, the consumer grants its free entries, and
       a credit beyond 15 is ignored and flagged.
     - model self-test (credit checks); bench run credits (engine reset
       alone with the consumer full, a credit beyond 15 with the engine
       then sending exactly 15 blocks)
   * - R5
     - A goal of 384 MAC per cycle let 16 tiles pass at 410 with one lost
       cycle per pass.
     - medium
     - A second goal holds the shortfall against 128 per tile column at 0.
     - bench run workload prints the MAC per cycle and the number of tile
       columns, over passes sent back to back at K = 64 and K = 1,024. The
       goals are judged on those figures, not by the bench itself.
   * - R6
     - The kit's SRAM model ORs each write into the old word and starts
       unknown, so an overwrite reads wrong data.
     - high
     - The project's own model of the macro, in which a write replaces the
       word and a read returns the old word.
     - tb/models/fakeram_256x64.sv in every bench run. Every sweep after the
       first rewrites the SRAM words of the sweep before and reads them
       back (bench runs workload, sweeps). No directed overwrite test.
   * - R7
     - At K = 64 and one group, the second half's first read and the first
       half's last write needed the SRAM port in the same cycle, and the
       scale entry was overwritten while still read.
     - high
     - Each pass owns the port for ``COLUMNS`` cycles after its result load,
       the tile half is delayed to meet the read, and the scale entry moves
       with column 0.
     - cases r8_nearest and random_nearest (K = 64 and 128, back to back,
       halves with different headers); bench run sweeps (1 group and 64
       groups back to back at K = 64); bench run workload (K = 64, 4 groups)
   * - R8
     - Scales 100 and 99, column shift 1, row 8 = 3: truncating the half
       shift first and rounding after gives 0 in nearest-even where 1 is
       right, and rounds up with p = 0.5 instead of 0.75 in stochastic mode.
     - medium
     - Each mantissa is shifted once by its half's distance plus the column
       shift, with every dropped bit in the rounding.
     - model self-test (R8 checks, and exact rounding up to a total shift
       of 120); cases r8_nearest, r8_stochastic and deep_shift_stochastic;
       bench run sweeps (the R8 case in both modes, and 40 sweeps with a
       lower-half shift of 54 that may never round up)
   * - R9
     - The stage plan missed the 120 ps spread, and the accumulate stage as
       planned took about 860 ps in RVT.
     - high
     - Re-split to 620, 610 and 600 ps with 245 ps of flop overhead, LVT for
       the longest stage, a fourth stage as fallback.
     - scripts/checks/stages.tcl (stage table and spread). The split was
       moved again after this finding (mul stage ends after one 4:2 level),
       as recorded in runs/tile_stage_split.rst.
   * - R10
     - Clones beside the tiles put the 330 um broadcast wire between the port
       and the clone, outside the mul stage's estimate.
     - medium
     - The wire is held by the port budget, about 220 ps of the 420 ps left.
     - scripts/checks/loads.tcl (clone list with slack before and after).
       No check of the port paths at SS yet.
   * - R11
     - The SRAMs did not fit a 32 um south band unrotated, and rotated their
       M4 rails ran parallel to the M5 straps.
     - high
     - Unrotated SRAMs in two facing pairs, a 46 um band and a 332 x 374 um
       outline.
     - scripts/checks/floorplan.tcl on the engine (SRAM orientation R0 or
       MY and facing, drain channels, keep-outs, tile channels); layout
       picture runs/serow_mxu.png of the routed engine
   * - R12
     - One synchronizer flop drove about 390 compute and 550 ring reset
       loads, and the kit's reset flops have no scan input.
     - high
     - Asynchronous assertion only in the synchronizer, then a synchronous
       reset tree of equal depth, with the minimum reset length covering it.
     - scripts/checks/loads.tcl (reset registers among the groups, at most
       24 loads); scripts/checks/floorplan.tcl (reset synchronizer flops
       the only flops off the chains); scripts/sim/scan_shift.sh; bench runs
       resets (minimum-length resets of each domain and both) and
       reset_edges (minimum-length resets in each cycle of the handshake,
       commands before the ring is ready, overlapping resets)
   * - R13
     - 272 activation pins on the tile's west edge on M5 would share one
       vertical track.
     - medium
     - Activation pins on M4 on the west edge, other tile pins on M5.
     - scripts/checks/floorplan.tcl on the tile (``act_*`` west on M4, other
       pins north or south on M5)
   * - R14
     - A register cloned after placement shares its original's scan input
       and is never shifted out.
     - medium
     - Cloning after global placement and before chain stitching.
     - scripts/checks/floorplan.tcl (scan flops on no chain, chain lengths);
       scripts/sim/scan_shift.sh (shift through every chain)
   * - R15
     - A consumer of depth 8 is empty, so the engine holds all 8 credits. A
       reset of the engine alone sets the count to 0, and no credit ever
       returns. The queue fills and every later block is dropped. Credits
       sent while the engine is in reset are lost the same way.
     - high
     - ``out_active`` shows that the output side is out of reset. When it
       rises the consumer forgets its earlier credits, grants its free
       entries and then returns one per freed entry. Credits are ignored
       while ``out_active`` is low.
     - model self-test (credits ignored while inactive); bench run credits
       (engine reset alone with the consumer empty and with it full, random
       credits while ``out_active`` is low). No run with 3 blocks held.
   * - R16
     - With ``sweep_groups`` = 1 the feeder sends L0, U0, L1, U1, L2, U2 and
       both headers of L1 are lost. Its beats are discarded, U1 opens the
       next pass as a first half and is written to the SRAMs, and L2 is
       taken as its second half. From then on every block joins two
       unrelated halves and no bit is flagged. A compute reset in mid-sweep
       while the feeder carries on does the same.
     - high
     - The activation header carries a start-of-sweep bit. A pass opened
       with it is pass 0 of a new sweep, and a sweep left unfinished sets
       ``sweep_short``.
     - model self-test (sweep bit checks); case sweep_realign; bench runs
       errors (a sweep bit in mid-sweep), random (random sweep bits) and
       resets (compute reset in mid-sweep, then a sweep bit)
   * - R17
     - K = 64, ``COLUMNS`` = 4, passes back to back. Pass B counts only three
       beats because of a lone ``act_valid`` in its second cycle, and the
       first beat of pass C closes it short. B's result, loaded then, is
       still draining when C's result loads three cycles later. C overwrites
       B's last column in the result registers, both passes need the SRAM
       port in one cycle, and C, which had no error, can lose its column 0.
     - high
     - A pass closed short loads no result, touches neither the SRAMs nor
       the scale store and sends no block. It only sets ``pass_short`` and
       counts in its sweep, so result loads stay at least 4 cycles apart.
       The tile loses its ``ctl_flush`` pin.
     - model self-test (short pass checks); case short_pass_drain; bench
       run errors (a pass closed short after two beats, then a full pass);
       unit test tests/unit/tile (result register loads only on a beat with
       ``ctl_last``, and never on ``ctl_last`` alone)

2 Pipeline change
=================

After the first routed engine missed setup on the activation broadcast to
the per-tile register copies, the input registers were moved to the edge
where their operands enter, the broadcast became part of the mul stage, and
no register is copied per tile. The changed plan was reviewed in the same
way, and the findings below continue the numbering.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - #
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - R18
     - A fourth stage ending at the product registers needs four 9-bit Booth
       rows and a negate bit for each of 32 products, about 1,280 flops per
       tile. At 60% utilization the tile grows from 57 to about 63 um, the
       engine to about 294 x 355 um, and the tile's clock tree gains 1,280
       sinks.
     - high
     - Three stages stay. The broadcast joins mul, mul hands compression to
       tree and tree hands part of its add to acc, so the register levels
       stay where the compression is narrow. A fourth stage is used only
       where three cannot meet, after the outlines and the tile's clock tree
       are derived again from a placed tile.
     - scripts/checks/flat_stages.tcl (stage table flat on the routed engine,
       ``make check-stages-top``); scripts/checks/floorplan.tcl on the tile
       (outline and utilization). Run t8: the tile met its outline goal and
       signed off with three stages. Run e8: flat mul -52.6 ps at the far
       pair, spread 254.3 ps, both open (signoff/pending). Run e10: flat
       mul -34.1 ps, spread 235.8 ps. Run t10 (RTL 3f691a2): mul ends after
       each product's own compression, 1,106 flops, 59.40 um; the tile's
       own table reads mul +64.0, tree +76.8, acc +96.9 ps (spread 32.9,
       pass) and the tile signed off. Run e21 (engine flat on t10, clean
       build): in +174.7, mul +52.3, tree +76.8, acc +96.8 ps, spread
       44.6 ps (pass). Run e23 (RTL 517d834): in +193.4, mul +29.5, tree
       +76.8, acc +96.8 ps, spread 67.3 ps (pass).
   * - R19
     - The tile's registers sit about 165 ps behind its clock pin, and the
       strip registers are balanced to them. An input budget of 330 ps
       counted from the pin gives the tile 165 ps that the flat engine does
       not have, so a mul path closed at +40 ps in the tile is -125 ps flat.
     - high
     - The tile's activation and weight budgets are counted against the mean
       clock arrival at its registers, as its other budgets are, and the
       strip registers are balanced to the tiles' flops.
     - scripts/checks/flat_timing.tcl (setup flat at SS in both modes,
       ``make check-flat-timing``) and the flat stage table of
       scripts/checks/flat_stages.tcl, against the tile's own mul slack. Run
       e8: the tile's mul slack is +63.0 ps alone and -52.6 ps flat at the
       far pair; flat func setup -53.1 ps at SS (open). Run e10: -34.1 ps
       flat. From run t9 the tile's operand budget is 400 ps against the
       mean (e10's flat far-tile arrival plus 20 ps). Run e21: flat func
       setup +12.7 ps at SS and mul +52.3 ps flat (pass). Run e23: flat
       func setup +1.5 ps at SS (the requantizer, a top path) and mul
       +29.5 ps (pass).
   * - R20
     - The near tile's hold was claimed from recoding logic that the
       activation path does not have. From the strip register to tile
       (r, 0) there are a few microns and the partial-product select before
       the register, which one minimum delay for all tiles hides.
     - medium
     - The tile's pins get a minimum input delay of their own, derived from
       the near tile at FF.
     - scripts/checks/flat_timing.tcl (hold flat at FF in both modes,
       ``make check-flat-timing``). Run e8: func hold -4.5 ps at FF flat
       (open); shift hold passes flat. Run e10: -0.7 ps at FF, from a tile
       output. From run t9 the minimum is 0 ps, with the strips 40 ps
       early. Run e21: func hold +4.4 ps flat at FF, shift hold +7.0 ps
       (pass). Run e23: func hold +5.1 ps flat at FF, shift hold +5.4 ps
       (pass).
   * - R21
     - Without per-tile copies an activation bit feeds the selection of four
       Booth rows in each of four tiles, 32 loads and a scan pin flat through
       the tiles, above the limit of 24.
     - medium
     - Each activation register is cloned once for each tile pair, and the
       clones stay in the west strip under the original's clock gate. Loads
       are counted flat through the tiles with scan pins included.
     - scripts/checks/loads.tcl on the routed engine (load count and clone
       list with slack before and after, ``make check-loads``, written to
       runs/serow_mxu_clones.txt). Run e8: every activation copy within 24;
       124 weight registers at 25 to 29, since the flow's count stopped at a
       CKINVDC inside the tile (open; fixed in the flow, not rerun). Run
       e10: pass, 24 at most. Run e12's placement with tile t10: pass,
       1,536 copies and 1,652 input registers at 24 at most. Run e21's
       final database: pass, 24 at most, worst D or QN slack of the clone
       list +50.8 ps flat. Run e23: pass, 24 at most, +29.5 ps.
   * - R22
     - Headers in cycles 10 and 11 and beats in cycles 11 and 12: pass A is
       closed short by the first beat of B, and B by the first beat of C.
       Two short passes in a row seemed to meet on the SRAM port.
     - low
     - None needed. A pass closed short loads no result and never uses the
       SRAM port (R17), so two of them cannot meet there.
     - bench run errors (the case in the first half and in the second, with
       stochastic rounding: the blocks around them exact, no extra block,
       only ``pass_short`` set)

3 Operand path and clock after run e10
======================================

Run e10 signed off but missed the stage table, the flat clock and flat
timing. The plan's fixes for those misses were reviewed in the same way,
and the findings below continue the numbering.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - #
     - Failing case
     - Sev.
     - Fix
     - Covered by
   * - R23
     - The strip window was set against a mean that the tile's Liberty view
       put about 48 ps early. Run e10 read 585.0 ps with the tile's tree from
       its view and 633.1 ps flat, so strips 40 ps before the modelled mean
       sit about 88 ps before the tiles' flat mean, over the 50 ps
       port-register skew.
     - high
     - The tile's view gives its clock insertion, minimum and maximum,
       within 5 ps of flat over the H-tree's clock slews, and the balance
       and the strip window are measured against flat arrivals.
     - scripts/checks/tile_model.tcl (``make check-tile-model``): run t10,
       clock insertion within 0.4 ps of flat at SS and FF over clock slews
       of 20 to 100 ps. scripts/checks/flat_clock.tcl and the clock table of
       each engine stage report (flow/top/session.tcl). Run e21: clock
       table at every stage (runs/serow_mxu_clock_e21.txt); flat clock
       594.3 ps and 96.2 ps at SS, insertion open (signoff/pending). Run
       e23: flat clock 586.3 ps and 91.4 ps at SS (pass), after the trim
       and sign stages' clock moves, pads and Vt swaps on the routed
       database (runs/top_e23.rst, runs/serow_mxu_clock_e23.txt).
   * - R24
     - At the window's late end the port hold buffers return. The port path
       is about 27 ps at SS and 12 ps at FF, and a strip register clocked at
       the mean with a minimum input delay of 0 needs about 25 ps, so each
       of 1,632 data bits takes one or two buffers.
     - medium
     - Strips 30 to 40 ps before the flat mean at SS, the port side and the
       near tile both checked at FF, and the tile's minimum input delay
       derived with the strips 40 ps early.
     - scripts/checks/hold_classes.tcl (hold buffers by class in each run
       record) and scripts/checks/flat_timing.tcl (hold at FF). The tile's
       minimum input delay is 0 ps from run t10 (constraints/mxu_tile).
       Run e21: port class 6,162 at the tree stage and 6,762 on the final
       database, not fixed at its cause (runs/top_e21.rst, section 5);
       flat hold at FF +4.4 ps. Run e23: flat hold at FF +5.1 ps; the
       hold buffers were not counted by class.
   * - R25
     - The tile budget's 20 ps margin was half the strip window. A far-tile
       arrival measured with its launching register 40 ps early grows by
       40 ps when a later tree puts that register at the mean, and a tile
       closed to its budget then misses mul by 20 ps.
     - medium
     - The far-tile arrival is measured with each launching strip register
       at the late end of its window, plus 20 ps.
     - scripts/checks/flat_stages.tcl on the routed engine, with the tile
       budget and its derivation in the run record. The budget of run t10,
       400 ps, is e10's flat arrival (about 380 ps with strips up to 50 ps
       late) plus 20 ps. Run e21: mul +52.3 ps flat at SS. Run e23: mul
       +29.5 ps.
   * - R26
     - The skew budget left no room for strips below the tiles. Tiles span
       about 70 ps around the mean, so strips 40 ps before the mean and other
       top groups 30 ps after the latest tile flop give 105 ps.
     - low
     - Every top group other than the strips lands no earlier than the
       strips and at most 25 ps after the latest tile flop.
     - scripts/checks/flat_clock.tcl, with the arrival span of each group in
       the clock table of each engine stage report. Run e21's final
       database: strips from 500.9 ps, the drain's earliest flop 498.1 ps
       (2.8 ps before them, a miss of the rule), the latest top flop 594.3
       ps, 23.9 ps after the latest tile flop (570.4 ps). Run e23's final
       database: strips from 505.8 ps, the requantizer's earliest flop
       494.8 ps and the drain's 500.5 ps (11.0 and 5.3 ps before them,
       misses of the rule), the latest top flop 586.3 ps, 16.6 ps after
       the latest tile flop (569.7 ps).

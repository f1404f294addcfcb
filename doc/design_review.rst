=======================
Serow-MXU design review
=======================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below was shown with a failing case and led to a
fix in the plan or the specification. The last column names the test or
run that covers it. Where that test or run does not exist yet, it says so.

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
     - model self-test (sequencer checks); bench run planned
   * - R2
     - A toggle synchronizer made a reset of either domain alone look like a
       configuration update, depending on the parity of past updates.
     - high
     - Four-phase request and acknowledge with a copy only on a rising
       request while armed. A ring reset clears the chain and request only.
     - bench run planned (each reset alone in every handshake state)
   * - R3
     - ``pass_blocks`` = 2 overlaps drains on the single SRAM port,
       ``sweep_groups`` = 65 wraps the address, and a zero seed locks its
       LFSR.
     - medium
     - Legal reset values. Both fields are clamped and flagged at the copy,
       and a zero seed is loaded as 1.
     - model self-test (copy checks); case config_clamp; bench run planned
   * - R4
     - A compute reset alone restored 8 credits while the consumer was full,
       so 4 blocks went into a full consumer.
     - medium
     - The count is 0 after reset, the consumer grants its free entries, and
       a credit beyond 15 is ignored and flagged.
     - model self-test (credit checks); bench run planned
   * - R5
     - A goal of 384 MAC per cycle let 16 tiles pass at 410 with one lost
       cycle per pass.
     - medium
     - A second goal holds the shortfall against 128 per tile column at 0.
     - bench workload run planned
   * - R6
     - The kit's SRAM model ORs each write into the old word and starts
       unknown, so an overwrite reads wrong data.
     - high
     - The project's own model of the macro, in which a write replaces the
       word and a read returns the old word.
     - bench run planned (directed overwrite)
   * - R7
     - At K = 64 and one group, the second half's first read and the first
       half's last write needed the SRAM port in the same cycle, and the
       scale entry was overwritten while still read.
     - high
     - Each pass owns the port for ``COLUMNS`` cycles after its result load,
       the tile half is delayed to meet the read, and the scale entry moves
       with column 0.
     - cases r8_nearest and random_nearest (K = 64 and 128, back to back,
       halves with different headers); bench run planned at 1 and 64 groups
   * - R8
     - Scales 100 and 99, column shift 1, row 8 = 3: truncating the half
       shift first and rounding after gives 0 in nearest-even where 1 is
       right, and rounds up with p = 0.5 instead of 0.75 in stochastic mode.
     - medium
     - Each mantissa is shifted once by its half's distance plus the column
       shift, with every dropped bit in the rounding.
     - model self-test (R8 checks); cases r8_nearest and r8_stochastic
   * - R9
     - The stage plan missed the 120 ps spread, and the accumulate stage as
       planned took about 860 ps in RVT.
     - high
     - Re-split to 620, 610 and 600 ps with 245 ps of flop overhead, LVT for
       the longest stage, a fourth stage as fallback.
     - flow run planned (stage table from placed timing)
   * - R10
     - Clones beside the tiles put the 330 um broadcast wire between the port
       and the clone, outside the mul stage's estimate.
     - medium
     - The wire is held by the port budget, about 220 ps of the 420 ps left.
     - flow run planned (port paths at SS, clone list)
   * - R11
     - The SRAMs did not fit a 32 um south band unrotated, and rotated their
       M4 rails ran parallel to the M5 straps.
     - high
     - Unrotated SRAMs in two facing pairs, a 46 um band and a 332 x 374 um
       outline.
     - flow run planned (floorplan check, layout picture)
   * - R12
     - One synchronizer flop drove about 390 compute and 550 ring reset
       loads, and the kit's reset flops have no scan input.
     - high
     - Asynchronous assertion only in the synchronizer, then a synchronous
       reset tree of equal depth, with the minimum reset length covering it.
     - flow run planned (load counts, scan shift); bench reset-length runs
       planned
   * - R13
     - 272 activation pins on the tile's west edge on M5 would share one
       vertical track.
     - medium
     - Activation pins on M4 on the west edge, other tile pins on M5.
     - flow run planned (pin sides and layers)
   * - R14
     - A register cloned after placement shares its original's scan input
       and is never shifted out.
     - medium
     - Cloning after global placement and before chain stitching.
     - flow run planned (scan shift simulation through every chain)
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
     - model self-test (credits ignored while inactive); bench run planned
       (engine reset alone with the consumer empty and with 3 blocks held)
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
     - model self-test (sweep bit checks); case sweep_realign, bench run
       planned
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
     - model self-test (short pass checks); case short_pass_drain, bench
       run planned

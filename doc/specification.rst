==============================
Serow-MXU engine specification
==============================

1 Design
========

Serow-MXU is one block-floating-point matrix engine of an inference die that
carries 192 of them. The engine (``serow_mxu``) is a hard macro in ASAP7 at
1.0 GHz. It contains sixteen placements of one hardened tile (``mxu_tile``)
in a 4 x 4 grid and a top level that holds the input registers, the pass
sequencer, the drain, four SRAMs, the requantizer, the output queue and the
configuration ring.

Operands are blocks of 16 signed INT8 mantissas with one E8M0 exponent
(136 bits). Each cycle the engine takes eight activation blocks, one per
output row, and four weight blocks, one per output column, and performs
8 x 4 x 16 = 512 multiply-accumulates. A pass of K/16 beats, with K from 64
to 1,024 in steps of 16, completes an 8 x 4 output tile. Two passes give the
two halves of a 16-row output column, which leaves as one requantized
output block.

The main figures are listed below.

=====================  ==============================================================
Item                   Value
=====================  ==============================================================
Compute clock clk      1.0 GHz at SS, 0.63 V, 100 C, 5% OCV
Ring clock ring_clk    100 MHz, asynchronous to clk
Tiles                  16 (``COLUMNS`` = 4), accepted down to 12 (``COLUMNS`` = 3)
Throughput             512 MAC per cycle at 16 tiles, 384 at 12
Cells (estimate)       24,000 per tile, 17,000 in the top's own logic, about 400,000
Memories               four ``fakeram_256x64`` (256 words x 64 bits, single port)
Operand latency        input register to accumulator in 3 cycles (limit 9)
Outline                about 332 x 374 um, tiles about 72 x 72 um
=====================  ==============================================================

``COLUMNS`` is the sizing parameter of ``serow_mxu`` (default 4). It is
the number of tile columns, and the grid always has four tile rows because
every tile row serves two output rows.

1.1 Data flow
-------------

The figure below shows the data flow of one beat and one output column.

.. code-block:: text

   act_data (8 blocks, west)            wgt_data (4 blocks, north)
        |                                    |
   input registers, one clone per tile  input registers, one clone per tile
        |                                    |
        +------> tile (r, c): rows 2r, 2r+1 x column c <------+
                   mul    Booth products, compression to 8 rows
                   tree   compression, 20-bit add
                   acc    shift by d, 32-bit accumulate
                   res    result register at the pass's end
                              |
                  drain, one column a cycle (south band)
                 /                                   \
        first half: SRAM r, scale store      second half: SRAM read + tile rows
                                                      |
                                          requantizer (16 lanes, LFSRs)
                                                      |
                                      output queue (4) -> out_valid, out_data

2 Interfaces
============

Every port, block layout, pass and header rule, arithmetic step, drain
rule, requantization rule, credit rule, ring field and reset outcome is
specified in *Serow-MXU engine interface* (doc/interface.rst). The
reference model in model/ implements that document bit for bit.

The ports are grouped by edge as listed below.

======  ================================================================================
Edge    Ports
======  ================================================================================
west    ``act_valid``, ``act_data``, ``act_hdr_valid``, ``act_hdr_exp``, ``act_hdr_sweep``
north   ``wgt_valid``, ``wgt_data``, ``wgt_hdr_valid``, ``wgt_hdr_exp``
south   ``clk``, ``rst_n``, ``out_*``, ``ring_*``, ``scan_en``, ``test_mode``, ``scan_in``,
        ``scan_out``
======  ================================================================================

Activation pins for tile row r lie on the west edge level with that row,
and weight pins for tile column c on the north edge above that column. The
output and ring pins lie on the south edge beside the SRAMs.

The tile ports are listed below. Tile (r, c) computes activation rows 2r and
2r + 1 against weight column c.

==========  ===  =====  ==========  ==================================================
Port        Dir  Width  Edge/layer  Function
==========  ===  =====  ==========  ==================================================
clk         in   1      south M5    compute clock
act_data    in   272    west M4     row 2r at 135..0, row 2r + 1 at 271..136
act_valid   in   1      west M4     registered ``act_valid``
wgt_data    in   136    north M5    weight block of column c
wgt_valid   in   1      north M5    registered ``wgt_valid``
ctl_reset   in   1      north M5    synchronous reset from the top's reset tree
ctl_beat    in   1      north M5    the beat one cycle earlier was accepted into a pass
ctl_first   in   1      north M5    that beat is the first of its pass
ctl_last    in   1      north M5    that beat is the last of its pass
ctl_exp_a   in   8      north M5    header exponent EA of that beat
ctl_exp_w   in   8      north M5    header exponent EW of that beat
scan_en     in   1      north M5    scan shift enable
scan_in     in   2      north M5    tile scan chains
res_data    out  64     south M5    row 2r at 31..0, row 2r + 1 at 63..32
scan_out    out  2      south M5    tile scan chains
==========  ===  =====  ==========  ==================================================

3 Operation
===========

A beat is a cycle with ``act_valid`` and ``wgt_valid`` both high. Each
stream sends a header with the pass's largest block exponent (EA, EW) no
earlier than the cycle of the previous pass's last beat and no later than
the cycle before the new pass's first beat, so back-to-back passes lose no
cycle. The first beat with both headers pending opens a pass, and the pass
closes after ``pass_blocks`` beats. A sweep has 2 x ``sweep_groups``
passes, and the activation header of its first pass carries the
start-of-sweep bit (``act_hdr_sweep``). The first half computes output rows 0 to 7 of each column group and
the second half rows 8 to 15 of the same groups, so a sweep covers up to
256 output columns.

At the end of a pass the tile result registers load, and the drain takes one
column a cycle for ``COLUMNS`` cycles. A first-half column is written into
the four SRAMs (SRAM r holds rows 2r and 2r + 1) and its scale EA + EW into
the scale store. A second-half column reads the stored upper rows, joins
its own lower rows and goes to the requantizer, which aligns both halves to
the larger scale, finds the largest magnitude, sets the output exponent and
rounds each mantissa once, to nearest-even or stochastically. The output
queue holds 4 blocks, which leave on credits.

Errors never stop the engine. A lone valid, a missing or repeated header, a
pass closed short, a beat with no pass, a block exponent above its header,
an out-of-range configuration field, a dropped output block, an extra
credit, an output exponent out of range and a sweep left unfinished each
set a sticky status bit that is read through the ring. The first beat after
both headers always opens a new pass, so the pass boundaries realign after
any error. The start-of-sweep bit realigns the halves in the same way,
since a lost pass would otherwise shift every later pass into the wrong
half. A pass closed short gives no result and sends no block, because its
result load could fall inside the drain of the next pass.

4 Pipeline
==========

The operand path has three register stages after the input register, and
the header exponents travel beside it on the ``ctl_*`` pins. The flow
clones each input register once per tile and places the clone in the
channel beside its tile, so the broadcast wire (up to 330 um on M6 or M7,
about 220 ps buffered) lies between the port and the clone and is held by
the port budget. The stages are given below with their estimated logic at
SS in RVT. Flop overhead is about 245 ps: clock-to-output 95 to 115 ps,
setup 25 to 35 ps, 30 ps uncertainty, 5% OCV and up to 40 ps of skew inside
a tile.

=====  ====  ===================================  ============================================  ==========
Stage  Edge  Ends at                              Logic                                         Estimate
=====  ====  ===================================  ============================================  ==========
in     0     input register clones beside tiles   port, broadcast wire                          port budget
mul    1     tile partial-sum registers (8 rows)  Booth recoding, 5 partial products of 80      620 ps
                                                  high, product compression, two 4:2 levels
tree   2     tile dot registers, d                two 4:2 levels, 20-bit carry-propagate add    610 ps
acc    3     tile accumulators, result register   5-level shift, 32-bit add, first select       600 ps
=====  ====  ===================================  ============================================  ==========

The sequencer registers the ``ctl_*`` signals of a beat at edge 1, so they
reach the tile pins during cycle 1 and are used from the tree stage on. The
result register loads at edge 3 with the sum including the beat, and only
for a beat with ``ctl_last``. A pass closed short never loads it.

The stage table reports the worst SS slack of each stage. Every stage must
meet, with a spread under 120 ps. The split above is set from placed
timing, the longest stage may use LVT, and SLVT goes only where slack
requires it. A fourth stage is the fallback, within the limit of 9 cycles.
A register's load count is the number of cell inputs reached through
buffers and inverters, and it is at most 24 at sign-off. Cloning runs after
global placement and before the scan chains are stitched, so every clone is
on a chain. The drain, SRAM read, requantizer and queue stages of the south
band are single-cycle stages of the top, and their latency is not part of
the interface.

5 Memories
==========

Each SRAM is a kit ``fakeram_256x64`` (16.72 x 42 um, all pins on one
42 um side) behind the wrapper ``mxu_sram``. SRAM r holds tile row r, one
word per column, so one read of all four gives a full upper half. Address
``COLUMNS`` x g + j holds column j of group g. The port is used by one pass
at a time, for the ``COLUMNS`` cycles after that pass's result load. The
218 ps clock-to-output of the read data is registered before the
requantizer, and the tile half of a second-half column is delayed to meet
it.

The macro's only Liberty view is typical (0.7 V, 25 C), so sign-off derates
it by 10%, and every figure that rests on it is marked as an estimate. The
kit's simulation model ORs each write into the old word and starts unknown,
so the project has its own model (tb/models/fakeram_256x64.sv), named as the
macro's model in the sign-off configuration. With ``ce_in`` high a write
replaces the word and ``rd_out`` takes the old word at ``addr_in``. With
``ce_in`` low ``rd_out`` is unknown, and the array starts unknown.

6 Clocks, resets and modes
==========================

Two clocks and two modes are defined, as listed below.

======  ========  ==========================  ==================================
Mode    clk       ring_clk                    Case analysis
======  ========  ==========================  ==================================
func    1.0 ns    10 ns, asynchronous to clk  ``scan_en`` = 0, ``test_mode`` = 0
shift   10 ns     10 ns                       ``scan_en`` = 1, ``test_mode`` = 1
======  ========  ==========================  ==================================

Uncertainty is 30 ps for setup and 10 ps for hold. Each domain has its own
reset synchronizer (``mxu_reset_sync``, two stages, asynchronous assertion,
``test_mode`` selecting the raw reset). These are the only flops with an
asynchronous reset and the only flops off the scan chains. Below each
synchronizer the reset is synchronous and runs through a tree of reset
registers of equal depth, so every tile and top register group leaves reset
in the same cycle and no reset register drives more than 24 loads. The
datapath has no reset.

The crossings between the domains are the ring request (``req``, 2-flop
``mxu_sync`` into clk), its acknowledge (2-flop into ring_clk) and the
compute status bits (2-flop each into ring_clk). The shadow is held stable
by the handshake while it is copied. The reset of each domain alone, the
minimum reset lengths and the handshake outcome after each reset are given
in the interface document.

Clock gates (``mxu_clock_gate`` on ``ICGx1_ASAP7_75t_R`` or a larger size)
enable every pipeline stage by its valid, and their test enable is
``scan_en``. Scan is full. The chains stay within one clock domain. Each
tile has two chains, and the four tiles of a tile column are linked into
two column chains (chains 0 to 7). Chains 8 to 18 hold the top's
compute-domain registers and chain 19 the ring-domain registers.

7 Partitions and floorplan
==========================

7.1 Tile
--------

``mxu_tile`` is a square hard macro at 60% utilization, routed on M1 to M5
with its power straps and supply pins on M5. Its side follows from the
planned cell count and an average cell area of 0.13 um^2, which lies
between a NAND2xp33 (0.058 um^2) and a full adder FAx1 (0.204 um^2) in the
0.27 um row, since the compression trees are mostly full adders, XORs and
small gates, with about 600 flops at 0.29 um^2. The derivation is given
below.

.. code-block:: text

   cell area     24,000 x 0.13 um^2         =  3,120 um^2
   tile area     3,120 um^2 / 0.60          =  5,200 um^2
   side          sqrt(5,200 um^2)           =  72.1 um
   rows          72.1 um / 0.27 um          =  267 rows, side 72.09 um

The side is set again from the first synthesis of the tile, and the average
cell area above is then replaced by the measured one.

7.2 Engine
----------

The engine routes signals on M1 to M7 and power on M8 and M9. The floorplan
follows the data flow, as shown below.

.. code-block:: text

    north strip: weight input registers, header, sequencer      10 um
   +------+--------+--------+--------+--------+
   | west | T(0,0) | T(0,1) | T(0,2) | T(0,3) |   channels 10 um
   | act  | T(1,0) | T(1,1) | T(1,2) | T(1,3) |   activations cross the
   | regs | T(2,0) | T(2,1) | T(2,2) | T(2,3) |   tiles on M6, weights and
   | 14um | T(3,0) | T(3,1) | T(3,2) | T(3,3) |   results on M7
   +------+--------+--------+--------+--------+
    south band: SRAM pairs (MY | R0) facing a drain channel,    46 um
    drain, scale store, requantizer, output queue, ring,
    output and ring pins, clock pin at the middle

The sizes are derived as follows.

.. code-block:: text

   grid          4 x 72 um + 3 x 10 um                       =  318 um
   south band    42 um SRAM height + 2 x 2 um halo           =   46 um
   width         14 um west strip + 318 um grid              =  332 um
   height        10 um north strip + 318 um + 46 um          =  374 um
   SRAM pair     2 x 16.72 um + 10 um drain channel          =  43.4 um
   south band    332 um - 2 x 43.4 um                        =  245 um left for logic and pins

The SRAMs are not rotated, so that M5 straps cross their M4 supply rails and
their fins run with the cells'. They stand in two pairs, one MY and one R0
in each, whose pin edges face each other across a drain channel. The clock
pin is at the middle of the south edge. A scripted H-tree runs north in a
channel to the grid centre and branches in the channels to the sixteen tile
clock pins, with delayed taps for the top's register groups.

7.3 Channels
------------

The channels are 10 um wide, within the limit of 12 um. Each channel beside
a tile holds that tile's clones of the input registers, its ``ctl_*``
registers, repeaters and the clock branches. The clones of one tile are 273
activation and 160 weight and control flops, 433 in all, which at
0.29 um^2 each take 126 um^2. A 10 um channel along a 72 um tile offers
720 um^2, or 432 um^2 at 60% utilization, so the clones fill about 29% of it
and leave the rest to repeaters and clock buffers.

7.4 Pins against tracks
-----------------------

Pins are placed at every second track of their layer. The counts per edge
are checked against the tracks below.

=================  =====  =====  ======  ======  =========  =========
Edge               Layer  Pitch  Length  Tracks  Pins       Use
=================  =====  =====  ======  ======  =========  =========
tile west          M4     48 nm  72 um   1,501   273        36%
tile north         M5     48 nm  72 um   1,501   160        21%
tile south         M5     48 nm  72 um   1,501   67         9%
engine west        M6     64 nm  374 um  5,843   1,099      38%
engine, one row    M6     64 nm  72 um   1,125   272        48%
engine north       M7     64 nm  332 um  5,187   554        21%
engine, one col.   M7     64 nm  72 um   1,125   136        24%
engine south       M7     64 nm  245 um  3,828   190        10%
=================  =====  =====  ======  ======  =========  =========

The tile north count is 136 weight bits, ``wgt_valid``, four control bits,
16 exponent bits, ``scan_en`` and two scan inputs. The engine south count is
the 139 output pins (``out_valid``, ``out_data``, ``out_credit``,
``out_active``), 9 clock, reset and ring pins and 42 scan and mode pins. The
tile's M5 power straps take some of the north and south tracks. With a
strap pair every 10 um the tile keeps over 1,200 signal tracks on each of
those edges.

8 Budgets
=========

8.1 Engine budgets
------------------

The engine's targets are shared out as listed below.

================================  ==============================================================
Budget                            Share
================================  ==============================================================
Clock insertion, at most 590 ps   top tree about 250 ps, tile tree about 150 ps, margin 190 ps
Skew, within 100 ps               H-tree 30 ps, inside a tile 40 ps, top register groups 30 ps
Static IR drop, 2% per rail       tile 0.4% (2.5 mV at 0.63 V), top 1.6% (10.1 mV), 5 mW per SRAM
SLVT, at most 28% of cells        over all levels together
Ports                             activations 500 ps, weights 450 ps, outputs 400 ps, ring 5 ns
================================  ==============================================================

Every port budget is taken against the mean clock arrival, because the
feeders and the consumer tap the same clock spine. The activation budget
leaves 1,000 - 500 - 30 - 50 = 420 ps after uncertainty and OCV for the
broadcast wire to the clones (about 220 ps) and the clone's setup. The
weight budget leaves 470 ps for a wire of at most the grid height. The IR
drop of the tile and of the top add, since the tile's supply comes through
the top's grid, so their shares sum to the 2% target.

8.2 Tile budgets
----------------

The tile's ports are timed against budgets derived from the engine's, as
listed below.

=============================  ========  ========  ===========================================
Tile ports                     Max       Min       Source
=============================  ========  ========  ===========================================
act_*, wgt_*, ctl_* inputs     250 ps    50 ps     clone or sequencer register in the channel
res_data output                350 ps              drain register in the south band
clock insertion                150 ps              tile tree share
=============================  ========  ========  ===========================================

Every tile input comes from a register in the channel beside the tile, not
from an engine port. The input budget is therefore that register's
clock-to-output and a short wire. At SS the clone's clock-to-output is at
most 115 ps, the wire from the channel to the pin (at most 40 um with one
buffer) takes about 60 ps, the clone's clock tap may lead the tile's mean
arrival by up to 40 ps, and 35 ps is kept as margin, which gives 250 ps. At
FF the fastest clock-to-output is about 40 ps and the shortest wire about
10 ps, which gives the 50 ps minimum for hold. With 250 ps spent outside,
the mul stage keeps 1,000 - 250 - 30 - 35 - 35 = 650 ps for its logic
against the 620 ps estimate.

The result register drives ``res_data`` to a drain register in the south
band. The farthest tile (row 0) sits about 330 um above it, a wire of about
220 ps buffered on M7, and the drain mux takes about 60 ps, with 35 ps for
setup and 35 ps for skew. The output budget is therefore 350 ps, which
leaves the tile more than 600 ps for its clock-to-output and pin driver.
The tile's share of the skew is 40 ps, and its insertion is held to 150 ps,
so the engine's 590 ps limit holds with the top tree at 250 ps.

9 Sign-off
==========

The two levels are ``mxu_tile`` and ``serow_mxu``, configured in
signoff/mxu_tile.toml and signoff/serow_mxu.toml, which include the locked
signoff/mxu_tile.limits.toml and signoff/serow_mxu.limits.toml. The tile is
run first, and the engine then takes the tile's GDS, LEF and Liberty views.

The sustained workload of the testbench sends back-to-back passes with a
beat every cycle at K = 64 and K = 1,024 and prints the MAC per cycle and
the number of tile columns. The goals are at least 384 MAC per cycle and no
shortfall against 128 per tile column. The project's own scripts measure
what the sign-off command does not: the stage table, the register clone
list with load counts and slack before and after, the Vt mix, flat timing
across the hierarchy, insertion and skew from the engine's clock pin to
every flop, utilization, a scan shift simulation through every chain, and a
four-state Icarus simulation after reset.

10 Figures from runs
====================

The figures below are filled in from the runs recorded in runs/. A figure
that rests on the typical SRAM model is marked as an estimate.

==============================================  ==========  ==========================
Figure                                          Target      Measured
==============================================  ==========  ==========================
tile cells after synthesis                      24,000      not yet run
tile side at 60% utilization                    72 um       not yet run
engine outline                                  332 x 374   not yet run
stage slack mul / tree / acc at SS              >= 0        not yet run
stage spread                                    < 120 ps    not yet run
clock insertion, engine pin to any flop         <= 590 ps   not yet run
clock skew                                      <= 100 ps   not yet run
static IR drop, tile / top                      0.4 / 1.6%  not yet run
SLVT share of cells                             <= 28%      not yet run
largest register load count                     <= 24       not yet run
MAC per cycle, sustained workload               >= 384      not yet run
==============================================  ==========  ==========================

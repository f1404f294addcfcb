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

=====================  ================================================================
Item                   Value
=====================  ================================================================
Compute clock clk      1.0 GHz at SS, 0.63 V, 100 C, 5% OCV
Ring clock ring_clk    100 MHz, asynchronous to clk
Tiles                  16 (``COLUMNS`` = 4), accepted down to 12 (``COLUMNS`` = 3)
Throughput             512 MAC per cycle at 16 tiles, 384 at 12
Cells                  15,187 per routed tile, 34,680 in the top's own logic after
                       synthesis, about 278,000 in all (7.1, 7.2)
Memories               four ``fakeram_256x64`` (256 words x 64 bits, single port)
Operand latency        input register to accumulator in 3 cycles (limit 9)
Outline                tiles 59.40 x 59.40 um (7.1), engine to be derived again (7.2)
=====================  ================================================================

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
                   mul    Booth products, two rows each (32 rows)
                   tree   compression to 2 rows, lower 10-bit add
                   acc    upper 10-bit add, shift by d, 32-bit accumulate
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

The tile takes the operands and block exponents of every cycle in which
``act_valid`` and ``wgt_valid`` are both high, and ``ctl_beat`` uses the
ones taken last, so a cycle with one valid or none leaves them in place.
``ctl_first`` and ``ctl_last`` act only together with ``ctl_beat``, and
``res_data`` changes only at the result load of a beat with ``ctl_last``.
``ctl_reset`` high in a cycle cancels the ``ctl_beat``, ``ctl_first`` and
``ctl_last`` of the next cycle. The sequencer never drives the control pins
apart from a beat, but the tile is a macro of its own and is held to these
rules at its pins.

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

The input registers stand at the edge where their operands enter. The
activation registers are placed in the west strip level with their tile
row, and the weight registers in the north strip above their tile column,
each with its clock gate. A port path is therefore a port buffer and a few
microns of wire, and the gates take ``act_valid`` and ``wgt_valid`` at the
edge. The broadcast from an input register to its tiles (across the tile
row on M6, or down the tile column on M7) is part of the mul stage, and
no register is copied per tile.

The operand path has three register stages after the input register, so
the accumulator loads three cycles after the input register, and the
header exponents travel beside it on the ``ctl_*`` pins. Flop overhead is
about 245 ps: clock-to-output 95 to 115 ps, setup 25 to 35 ps, 30 ps
uncertainty, 5% OCV and up to 40 ps of skew inside a tile. The stages are
split as given below (rtl/tile/mxu_tile.sv, mxu_dot_multiply.sv,
mxu_dot_tree.sv and mxu_accumulate.sv).

=====  ====  ==================================  ============================================================
Stage  Edge  Ends at                             Logic
=====  ====  ==================================  ============================================================
in     0     input registers in the strips       port buffer, a few microns of wire
mul    1     tile row registers, 32 rows per     broadcast to the tile pins with a repeater in every
             output, block exponents             channel it crosses, radix-4 Booth recoding of the weight,
                                                 5 partial products per product, each product compressed
                                                 to two rows (3:2, then 4:2)
tree   2     tile dot registers, d               one 4:2 level (32 rows to 16), two 3:2 levels (16 to 11
                                                 to 8), two 4:2 levels (8 to 4 to 2), 10-bit add of the
                                                 lower half with its carry
acc    3     tile accumulators, result register  10-bit add of the upper half, 5-level shift by d,
                                                 32-bit add, first select
=====  ====  ==================================  ============================================================

The sequencer registers the ``ctl_*`` signals of a beat at edge 1, so they
reach the tile pins during cycle 1 and are used from the tree stage on. The
result register loads at edge 3 with the sum including the beat, and only
for a beat with ``ctl_last``. The tile has no flush input, and a pass closed
short never loads its result register.

The broadcast moved into the mul stage, and the cuts moved with it. The
mul stage ends after each product's own compression, and the 4:2 level
that takes an output's 32 rows to 16 starts the tree stage. The tree
stage hands the upper half of its carry-propagate add to acc: the tree
registers carry the lower ten bits of the dot product with their carry and
the upper ten bits of both rows, and acc finishes the add ahead of the
shift.
The Booth encoder is mapped as a logic level of its own, and a digit of -0
is recoded as +0, so that ``negate`` is a gate. A weight bit then reaches
the encoder's few cells instead of every row select of its digit (up to 24
cell inputs per tile, above the load limit of its input register).

The tile's registers are listed below. Each output's rows are split into
two halves, each on a clock gate of its own, and synthesis drops the row
bits that are constant (the upper bits of most products' rows), so the
kept count is given from run t9a.

===================================  =====  ========  ====  =====================================
Register                             Stage  Bits      Kept  Content
===================================  =====  ========  ====  =====================================
g_mul_register[k].rows_low_q         mul    2 x 320   434   rows of products 0 to 7 of output k
g_mul_register[k].rows_high_q        mul    2 x 320   432   rows of products 8 to 15 of output k
g_mul_register[k].exponent_q         mul    2 x 8     16    block exponent of activation k
exp_wgt_q                            mul    8         8     block exponent of the weight
dot_low_q, dot_low_carry_q           tree   2 x 11    22    lower half of the dot product, carry
dot_high_sum_q, dot_high_carry_q     tree   2 x 20    40    upper ten bits of both rows
distance_q                           tree   2 x 5     10    shift distance d
accumulator_q                        acc    2 x 32    64    accumulators
result_q                             acc    2 x 32    64    result register (``res_data``)
reset_q, beat_q, first_q, last_q     ctl    4         4     control pipeline
===================================  =====  ========  ====  =====================================

The tile has 1,094 flops, 382 more than with the cut after the first 4:2
level (712 in run t9), and its side grows from 56.16 to 59.40 um (7.1).

Every stage must meet at SS with a spread of worst slacks under 120 ps. The
longest stage may use LVT, and SLVT goes only where slack requires it. A
fourth stage is the fallback, within the limit of 9 cycles. The placed
tile of run t9a gives the slacks below (``make check-stages-tile`` on
build/mxu_tile/4_place.odb, ideal clocks, placement parasitics). The
routed tile and the engine's flat table are pending new runs.

======  ==========================
Stage   Placed tile t9a, SS (ps)
======  ==========================
mul     +10.8
tree    +101.4
acc     +75.9
spread  90.6
======  ==========================

The mul figure is held near the 10 ps setup margin of the place stage's
repair. After global placement, before repair, mul stood at +16.9 ps,
against -149.2 ps with the previous cut under the same budget (run t9).
A cut after the first full adder of the moved 4:2 level costs about half
the flops but left the tree stage at +152.3 ps and a spread of 142.3 ps
(run t9b), so it was not taken. The runs are recorded in
runs/tile_cut.rst.

The stage table of the engine (scripts/checks/flat_stages.tcl, written to
runs/serow_mxu_stages.txt) measures the same stages flat on the routed
engine with the tiles' own parasitics, so
that mul includes the broadcast and the skew between the strips and the
tiles. The paths from the ports to the input registers are listed beside it
against their port budgets. The near tiles have slack to spare in mul,
which the table does not count against the spread.

A register's load count is the number of cell inputs reached through
buffers and inverters, flat through the tiles and with scan data pins
included, and it is at most 24 at sign-off. An activation bit reaches up to
10 cell inputs in each of its four tiles, and weight bits 0 and 1 of each
weight up to 23 in each of theirs (digit 0 has a zero below it, so
``one`` and ``negate`` of that digit are the bits themselves). The flow
therefore copies each input register in its strip for each tile pair, or
for each tile, until every copy is within 23 functional loads, and every
copy stays beside the original under the original's clock gate. The scan
chain adds the 24th load. Cloning runs after global placement and before
the scan chains are stitched, so every copy is on a chain. Every other
register still above 23 loads is then split by location. Synthesis leaves
such registers among the requantizer's shift amounts, the output queue's
read pointer, the drain's column select and the reset tree's group
registers. The clone list (runs/serow_mxu_clones.txt, written by
scripts/checks/loads.tcl from the place stage's build/serow_mxu/reports/clones.txt)
gives every input register and copy with its flat loads in the final
database and its slack before and after cloning, and the fan-out
list (build/serow_mxu/reports/fanout_clones.txt) the others. The drain,
SRAM read, requantizer and queue stages of the south band are single-cycle
stages of the top, and their latency is not part of the interface.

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
synthesized cell area, the growth that scan and repair add, and the
utilization target, as flow/tile/floorplan.tcl computes it below
(build/mxu_tile/reports/2_floorplan.txt, run t9a). The cell area and flop
count are measured, and the 6% repair allowance and the 60% target are
chosen.

.. code-block:: text

   cell area     synthesized                                 =  1,815.9 um^2
   scan          1,094 flops x (0.3645 - 0.2916) um^2 SDFHx1  =     79.8 um^2
   repair        6% for buffers, resizing, hold and clock     x     1.06
   core area     (1,815.9 + 79.8) x 1.06 / 0.60              =  3,349.0 um^2
   core side     sqrt(3,349.0 um^2), rounded up to 0.54 um   =    58.32 um
   die side      58.32 um + 2 x 0.54 um pin margin           =    59.40 um

The placed tile of run t9a has 14,819 cells (no taps or fill) in
1,948.1 um^2 at 57.8% utilization. The outline goal of the limits allows a
die of at most 1.045 x cell area / 0.59, which is 3,450.4 um^2 for the
placed cells against a die of 3,528.4 um^2. The goal is judged on the
routed tile, so the clock tree and hold repair must add at least 44 um^2
(2.3%). With the previous cut, run t8 grew 10% from synthesis and scan
to its routed area and met the goal by 154.7 um^2. The tile is much
smaller than the plan's 24,000 cells. ``COLUMNS`` is at its maximum
of 4, so the smaller tile is not used for more columns, and no logic was
added to reach the planned size.

7.2 Engine
----------

The engine routes signals on M1 to M7 and power on M8 and M9. The floorplan
follows the data flow, as shown below.

.. code-block:: text

    north strip: weight input registers, header, sequencer
   +------+--------+--------+--------+--------+
   | west | T(0,0) | T(0,1) | T(0,2) | T(0,3) |   activations cross the
   | act  | T(1,0) | T(1,1) | T(1,2) | T(1,3) |   tiles on M6, weights and
   | regs | T(2,0) | T(2,1) | T(2,2) | T(2,3) |   results on M7
   |      | T(3,0) | T(3,1) | T(3,2) | T(3,3) |
   +------+--------+--------+--------+--------+
    south band: SRAM pairs (MY | R0) facing a drain channel,
    drain, scale store, requantizer, output queue, ring,
    output and ring pins, clock pin between tile columns 1 and 2

flow/top/floorplan.tcl reads the tile and SRAM sizes from their LEFs and
rounds every strip and channel to the site width (0.054 um) or up to the
row height (0.27 um). With the 59.40 um tile of run t10 it gives the sizes
below (build/serow_mxu/logs/2_1_floorplan.log of run e16).

.. code-block:: text

   channels      12 um to the site grid (x), 10 um up (y)    =  11.988 x 10.260 um
   tile pitch    59.40 + 11.988, 59.40 + 10.260              =  71.388 x 69.660 um
   grid          3 x pitch + 59.40 um                        = 273.564 x 268.380 um
   west strip    14 um, up to the site width                 =  14.040 um
   east margin   1 um, up to the site width                  =   1.026 um
   north strip   9 um, up to the row height                  =   9.180 um
   south band    42 um SRAM height + 21 um, up to a row      =  63.180 um
   core          14.040 + 273.564 + 1.026                    = 288.630 um wide
                 63.180 + 268.380 + 9.180                    = 340.740 um high
   die           core + 2 x 1.026 um, core + 2 x 1.080 um    = 290.682 x 342.900 um

The die of 99,675 um^2 is 4.9% over the outline goal of 95,000 um^2,
which is listed in signoff/pending. Two things set it. The tile grew from
56.16 um (runs t8 and e10, die 88,710 um^2 with 10 um channels and an
11 um strip) to 59.40 um with the mul/tree cut (run t10), and the height
alone (342.900 um) then leaves 277 um of width for the goal. Run e15, at
10 um channels and an 11 um strip (281.826 x 342.900 um, 96,638 um^2),
routed the first broadcast segments, from the strip to the repeaters in
channel 1, up to 270 um long for about 72 um, and they reached 620 ps
of slew at SS (runs/top_e11_e15.rst, section 8). The channels between
tile columns were therefore widened to the plan's most, 12 um, and the
west strip, which holds 544 drivers a tile row beside the tiles' M4
pins, to 14 um. Run e16 showed that most of the detour comes from the
global router, which takes 55% of M6 over each tile and sends the first
segments through the channel rows; flow/top/grt.tcl now keeps no reserve
on M6 and M7 (runs/top_e16.rst, sections 6 and 7). The
south band is 21 um taller than the SRAMs: with 3 um the drain and
requantizer spilled into the channels beside tile row 3 (run e5).

The SRAMs are not rotated, so that M5 straps cross their M4 supply rails and
their fins run with the cells'. They stand in two pairs, one MY and one R0
in each, whose pin edges face each other across a drain channel of
24.05 um. SRAMs 0 and 1 stand under tile columns 0 and 1, SRAMs 2 and 3
under columns 2 and 3. The clock pin is on the south edge under the channel
between tile columns 1 and 2. A scripted H-tree runs north in that channel
to the grid centre and branches in the channels to the sixteen tile clock
pins, with delayed taps for the top's register groups.

7.3 Strips and channels
-----------------------

The channels are 10.044 um (between tile columns) and 10.260 um (between
tile rows) wide, within the limit of 12 um. They hold the broadcast
repeaters, the sequencer's ``ctl_*`` copies and the clock branches only.
The west strip (11.016 um) holds the activation input registers with their
copies, their clock gates, the port buffers and each copy's first repeater.
With 1,088 registers and about one copy each, as SDFHx1 scan flops of
0.3645 um^2 with an INVx3 repeater, they take about 1,000 um^2 of the
strip's 3,000 um^2. The north strip (9.180 um) holds the weight input
registers, the headers and the sequencer. Each activation register's far
tile pair is driven from a BUFx4f in the channel ahead of tile column 2,
level with its pins, and each weight register's tiles of rows 2 and 3 from
one in the channel between rows 1 and 2.

7.4 Pins against tracks
-----------------------

Pins are placed at every second track of their layer, so the use below is
the pin count over half the tracks. The counts per edge are checked against
the tracks of the built outline, as listed below.

=================  =====  =====  =========  ======  =====  ====
Edge               Layer  Pitch  Length     Tracks  Pins   Use
=================  =====  =====  =========  ======  =====  ====
tile west          M4     48 nm  57.24 um   1,193   273    46%
tile north         M5     48 nm  57.24 um   1,193   160    27%
tile south         M5     48 nm  57.24 um   1,193   67     11%
engine west        M6     64 nm  316.17 um  4,941   1,099  44%
engine, one row    M6     64 nm  57.24 um   895     272    61%
engine north       M7     64 nm  273.19 um  4,269   554    26%
engine, one col.   M7     64 nm  57.24 um   895     136    30%
engine south       M7     64 nm  273.19 um  4,269   190    9%
=================  =====  =====  =========  ======  =====  ====

The tile north count is 136 weight bits, ``wgt_valid``, four control bits,
16 exponent bits, ``scan_en`` and two scan inputs. The engine south count is
the 139 output pins (``out_valid``, ``out_data``, ``out_credit``,
``out_active``), 9 clock, reset and ring pins and 42 scan and mode pins.
The output pins stand in a group on both sides of the clock pin, and the
ring, reset, mode and scan pins at the two ends of the edge. The tile's M5
power straps take some of the north and south tracks.

7.5 Power grid
--------------

The engine's supply is an M8 and M9 mesh, fed at the die's bumps, 50 um
apart for each rail (section 8). M8 straps are 1.92 um at a pitch of
10.8 um for each rail; M9 straps, which carry no signal and have no via
below M8, are 1.92 um at a pitch of 6.0 um for each rail, the widest the
kit allows (M9.W.5), so that the SRAMs' current reaches the south band from
the first VSS bump row at y = 50 um (run e8 read 12 to 14 mV there with
1.6 um M9 straps at 10.8 um). Each rail's bumps are listed for sign-off in
signoff/serow_mxu.toml. The top's own rows have M1 and M2 rails joined by
M5 straps at a pitch of 2.16 um. Each tile's M5 straps and each SRAM's own M5 straps,
which cross its M4 supply rails, are joined to the mesh by via stacks from
M5 to M8.

Each stack over a tile is held to three rows of cuts. A full array fills
the height of the M8 strap on M6 and M7, which cuts the M6 tracks under
every M8 strap into pieces of about 4 um, and M6 is the only horizontal
signal layer over the tiles. With full arrays, global routing of run e4
ended with 7,137 overflows on M6; with three rows and the same placement,
188 in all. A tile draws about 0.65 mW, so its stacks carry little current.
Each SRAM is taken at 5 mW, which enters through its own straps alone: with
three rows there too, VSS dropped 2.75% at SRAM 3 in run e6. The SRAM
grid therefore has M5 straps at 1.08 um, twice the top's density. Its
stacks to M8 were full arrays in runs e7 and e8, whose M6 landings broke
the 640 nm width limit (M6.W.2); from run e9 they hold at most four cuts
each way. Some 70 stacks a rail stand over each SRAM, so the cuts cost
under 1 mV of its drop. No broadcast crosses the SRAMs.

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
feeders and the consumer tap the same clock spine. The input registers
stand in the strips a few microns from their ports (section 7.3), so the
activation budget of 500 ps leaves 1,000 - 500 - 30 = 470 ps after
uncertainty for a wire of a few microns and the register's setup, and the
weight budget of 450 ps leaves 520 ps. The broadcast from the strip
registers to the tiles is part of the mul stage and is budgeted in 8.2.
The IR drop of the tile and of the top add, since the tile's supply comes
through the top's grid, so their shares sum to the 2% target.

8.2 Tile budgets
----------------

The tile's ports are timed against budgets derived from the engine's, as
listed below. Every budget counts against the mean clock arrival at the
tile's registers, and the strip registers are balanced to the tiles' flops.

=============================  ========  ========  ===========================================
Tile ports                     Max       Min       Source
=============================  ========  ========  ===========================================
act_*, wgt_* inputs            400 ps    0 ps      input register in the west or north strip
ctl_* inputs                   250 ps    40 ps     sequencer register copy beside the tile
res_data output                350 ps              drain register in the south band
clock insertion                150 ps              tile tree share
=============================  ========  ========  ===========================================

The tile is one macro used 16 times, so its operand pins carry the latest
broadcast, to the far tile. Each activation copy in the west strip and
each weight register in the north strip drives an inverter beside it, and
its broadcast takes a BUFx6f repeater in every channel that it crosses,
level with the strip's end of it; each repeater drives the pins of the
tile after it and the next repeater, about 70 um on. At SS, on placement
estimates (run e12), the far tile's pin sees the broadcast about 300 ps
after the strip register's clock edge: clock-to-output about 70 ps, the
inverter about 45 ps and three repeaters of 52 to 70 ps with their
wires. Flat on the routed engine (run e10) the far tile's pins saw the
broadcast about 380 ps after the mean clock arrival at the tiles'
registers, with the launching strip registers clocked up to 50 ps after
that mean. The strip registers are to be clocked 30 to 40 ps before it, so
this arrival is later than any in their window, and 20 ps are added to
give the budget of 400 ps. The minimum is derived separately from the
near tile at FF with the strips 40 ps early, where the register stands a
few microns from the pin: a clock-to-output of about 30 ps less a clock
offset of about 22 ps leaves about 8 ps, and a budget of 0 ps keeps about
10 ps of margin. With 400 ps spent outside, the mul stage keeps
1,000 - 400 - 30 - 35 - 35 = 500 ps for its logic. Both figures are
checked against the routed engine in the stage table and in flat hold at FF.

The result register drives ``res_data`` to a drain register in the south
band. The farthest tile (row 0) sits about 330 um above it, a wire of about
220 ps buffered on M7, and the drain mux takes about 60 ps, with 35 ps for
setup and 35 ps for skew. The output budget is therefore 350 ps, which
leaves the tile more than 600 ps for its clock-to-output and pin driver.
The tile's share of the skew is 40 ps, and its insertion is held to 150 ps,
so the engine's 590 ps limit holds with the top tree at 250 ps. The routed
tile of run t5 misses this share slightly: its clock arrives at the
registers at SS at 158.3 ps on average (152.1 to 174.1 ps). The 8 ps
over its share come out of the 190 ps margin in 8.1, and the spread of
22 ps stays within the tile's 40 ps of skew.

9 Sign-off
==========

The two levels are ``mxu_tile`` and ``serow_mxu``, configured in
signoff/mxu_tile.toml and signoff/serow_mxu.toml, which include the locked
signoff/mxu_tile.limits.toml and signoff/serow_mxu.limits.toml. The tile is
run first, and the engine then takes the tile's GDS, LEF and Liberty views.

The tile's Liberty views are tables over transition, since the engine
drives its pins over a wide range: up to about 320 ps on the far tile's
operand pins at SS and 20 to 100 ps on the clock pins. Setup and hold are
tables over the data and clk transitions and carry the tile's 5% OCV,
because STA does not derate check arcs with the engine's derates. The
clock-to-output arcs (over clk transition and load) and the clock tree
paths (over clk transition) are written without derates, which STA applies
to them at the engine. Between the grid points the views must agree with
the tile's own netlist and parasitics within 5 ps. A clock-to-output arc
holds the latest path only, so hold from the tile's outputs reads up to
18 ps (SS) and 8 ps (FF) optimistic in the views and is judged flat.

The sustained workload of the testbench sends back-to-back passes with a
beat every cycle at K = 64 and K = 1,024 and prints the MAC per cycle and
the number of tile columns. The goals are at least 384 MAC per cycle and no
shortfall against 128 per tile column. The project's own scripts measure
what the sign-off command does not, as listed in section 10.

10 Verification
===============

The RTL is checked by the top-level testbench, the tile's unit testbench
and the reference model's cases. The layout is checked by the project's
own scripts on the databases of the flow. Each of them ends with a PASS or
FAIL line.

The runs of the testbench (tb/serow_mxu_tb.sv, selected by ``+test=``) are
listed below. Each run compares every defined output block and every status
bit it reads against the bench's own model of passes, sweeps, drain and
requantizer.

===========  ======================================================================
Run          Coverage
===========  ======================================================================
workload     back-to-back sweeps at K = 64 (4 groups) and K = 1,024 (2 groups),
             prints MAC per cycle and the number of tile columns
sweeps       one group and 64 groups back to back, stochastic rounding with nonzero,
             zero and mixed seeds, finding R8 in both modes, saturated products,
             output exponents out of range high and low
errors       lone valids, early, missing and repeated headers, beats with no pass,
             a sweep bit in mid-sweep, exponents above the header, a full queue, a
             credit beyond 15, a clamped field, a lost update, then every status bit
             set and cleared one at a time, and two passes closed short in a row
             (R22) in the first half and in the second
config       ``pass_blocks`` and ``sweep_groups`` below, at and above their ranges,
             zero seeds, a lost update cleared by its own bit
credits      engine reset alone with the consumer full and with it empty, a consumer
             of depth 1, depth 15 with one credit too many, a full queue
resets       compute reset in mid-traffic, ring reset in mid-traffic, an update at the
             first edge of a ring reset, minimum-length resets of either domain and
             both, a compute reset with ``ring_clk`` stopped, a compute reset at each
             of 64 clk cycles of the handshake and a ring reset at 16 points of it
reset_edges  a lone ``act_valid`` in every cycle before cycle A and a beat in cycle A,
             ring commands at every edge before the ring is ready and an update at
             edge 4, a compute reset alone while the ring shifts (chain, shadow and
             ``update_lost`` kept), a ring reset alone (``update_lost`` cleared,
             compute status kept), both resets together at each of 64 clk cycles of
             the handshake, a ring reset at 16 points of it followed by an update at
             edge 4, and the two resets overlapping in either order
random       random traffic with lone valids, stray headers, random sweep bits and
             gaps, at random configurations
cases        every case in tests/cases/index.txt, blocks and status against the file
===========  ======================================================================

The cases in tests/cases are written by model/gen_cases.py from the
reference model: R8 in both rounding modes, output exponents out of range
high and low, distance saturation, exponents above the header, zero
columns, saturation in both modes, random sweeps in both modes,
configuration clamps, sweep realignment after lost headers and a pass
closed short before a full pass. The unit testbench of the tile
(tests/unit/tile, ``run.sh``) compares ``res_data`` in every cycle against
a golden model of the product, shift and accumulation that follows the
tile's pin rules of section 2. Directed slots come first: ``ctl_first`` and
``ctl_last`` without a beat, a one-beat pass inside ``ctl_reset``, and beats
after a lone weight, a lone activation and an idle cycle. Random slots
follow, with resets, lone valids, passes cut short by a new first beat and
rare flag combinations. It fails unless at least 1,000 results load, 100
shifts saturate and 100 blocks lie above their header. The tile's sign-off
runs it as an extra bench, so that it counts for mutants.

The project's scripts measure the items below.

==============================  ==============================================================
Script                          Coverage
==============================  ==============================================================
scripts/checks/floorplan.tcl    outline and utilization, routing layers in every flow script,
                                pin sides and layers, tile grid and channels, SRAM orientation
                                and facing, keep-outs, scan flops and chain lengths
scripts/checks/loads.tcl        register loads through buffers and inverters (at most 24), the
                                clone list with slack before and after
scripts/checks/stages.tcl       stage table of the tile and its spread, the engine's in stage
scripts/checks/vt_mix.tcl       Vt mix of both levels
scripts/checks/scan_ports.tcl   compute scan inputs reach scan data pins only, at both levels
scripts/checks/flat_timing.tcl  flat timing of the engine with its 16 tile netlists and both
                                levels' sign-off parasitics, each mode at SS and FF
scripts/checks/flat_clock.tcl   insertion and skew from clk to every flop, the tiles' included,
                                on the same flat design
scripts/checks/tile_model.tcl   the tile's Liberty views against its netlist and parasitics, at
                                SS and FF and at transitions between the views' grid points
scripts/sim/scan_shift.sh       scan shift simulation through every chain of a placed level
scripts/sim/four_state.sh       four-state Icarus simulation of the RTL after power-up reset
tests/checks/run.sh, flat.sh    each check seen to fail on a damaged copy or a failing input
==============================  ==============================================================

The engine's flow also reports the clock arrivals of its own flops and of
the tiles' clock pins after each stage (build/serow_mxu/reports/*_clock.txt),
from its own parasitics.

11 Figures from runs
====================

The figures below come from the runs recorded in runs/runs.rst: the tile's
from run t8 (RTL 788e835, signed off), the engine's from run e10 and its
sign-off (signed off; runs/top_e10.rst). A figure that rests on
the typical SRAM model is marked as an estimate. These runs had the
previous mul/tree cut and an operand budget of 280 ps at the tile. The
routed tile and the engine with the current cut are pending, and its
placed figures are given in sections 4 and 7.1.

==============================================  ==========  ==================================
Figure                                          Target      Measured
==============================================  ==========  ==================================
tile cells after synthesis                      24,000      13,095 (t8)
tile cells placed, no taps or fill              --          14,699 (t8)
tile die                                        60% outline 56.16 um, 154.7 um^2 under it (t8)
tile WNS at SS / hold at FF, sign-off           >= 0        +68.5 / +13.9 ps (t8)
tile stage slack mul / tree / acc at SS         >= 0        63.0 / 134.9 / 101.9 ps (t8, flow)
static IR drop, tile                            0.4%        0.087% VDD, 0.075% VSS (t8)
engine outline                                  95,000 um2  268.866 x 329.940 um, 88,710 um^2 (e10)
engine channels                                 <= 12 um    10.03 to 10.27 um (e9)
engine cells, flat                              --          302,612 (16 x 14,699 + 67,428, e10)
engine WNS at SS, routed / final                >= 0        -101.0 (flow, e9) / +10.4 ps (sign-off, e10)
engine hold, sign-off                           >= 0        met in both modes, +3.9 ps at FF (e10)
flat stage table mul / tree / acc, spread       >= 0, <120  -34.1 / +201.8 / +101.9, 235.8 ps (e10)
flat setup at SS / hold at FF, func             >= 0        -34.1 / -0.7 ps (e10)
clock insertion / skew at SS, flat              590 / 100   633.1 / 140.9 ps (e10)
clock insertion / skew at SS, flow's report     590 / 100   585.0 / 127.5 ps (e10)
static IR drop, engine                          1.6%        VSS 1.33%, VDD 1.10%, estimate (e10)
SLVT share of cells                             <= 28%      10.43% over all levels (t8, e10)
largest register load count                     <= 24       24 (e10)
MAC per cycle, sustained workload               >= 384      512 (bench, sign-off of t8 and e10)
==============================================  ==========  ==================================

12 RTL freeze
=============

The RTL is frozen at commit 3f691a2, the last change of rtl/. The bench
reaches 100% of lines and branches of the tile with its own runs, and the
engine's coverage item of sign-off passes. Three changes followed the
first freeze at c1650d4, each with its reason in its commit message:

- 61adfa3: the pipeline change of section 4. Run e6 showed that the
  broadcast to per-tile register copies could not fit in the port budget
  (``act_data[966]`` to the copy beside tile (3, 3) missed by 288.9 ps at
  SS); the input registers moved to the strips, the broadcast joined the
  mul stage, and the upper half of the dot add moved from tree to acc.
- 788e835: a Booth digit of -0 is taken as +0, so that the negate signal is
  one gate of the three digit bits, and weight bits 2 to 7 reach only the
  encoder. Before it, each weight bit fed every row select of its digit
  through negate, up to 24 cell inputs a tile and 96 flat through a tile
  column. Bits 0 and 1 of each weight still reach 19 to 23 inputs a tile,
  since digit 0 has a zero below it; they get a strip copy for each tile.
- 3f691a2: the mul stage ends after each product's own compression, and
  the 4:2 level of 32 rows to 16 opens the tree stage (section 4). Run e10
  measured mul at -34.1 ps flat, and under the operand budget of 400 ps
  the previous cut placed with a spread of 217.4 ps (run t9). The tile
  gains 382 flops and grows to a 59.40 um side (runs/tile_cut.rst).

A later change of rtl/ needs a reason, given in its commit message, from a
run report, a finding of the design review or a failing test.

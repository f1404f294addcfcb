======================================
Serow-MXU engine interface (serow_mxu)
======================================

1 Design
========

``serow_mxu`` is a block-floating-point matrix engine. Each cycle it takes
eight activation blocks and ``COLUMNS`` weight blocks, forms ``8 x COLUMNS``
dot products of 16 INT8 products each and accumulates them over a pass. Two
passes, one for output rows 0 to 7 and one for rows 8 to 15, give a 16-row
output column, which is requantized to one output block and sent on a credit
interface. Pass length, sweep length, rounding mode and the rounding seeds
are set through a serial configuration ring in its own clock domain.

This document gives everything that can be seen at the ports and in the
ring. ``COLUMNS`` is 4 in the built engine. The figures below that depend on
it are given for 4, with the rule in parentheses where it helps.

2 Ports
=======

The engine has the ports below. Every input of the compute domain is
sampled at the rising edge of ``clk`` and every input of the ring domain at
the rising edge of ``ring_clk``.

=============  ===  =====  ========  ========================================================
Port           Dir  Width  Clock     Function
=============  ===  =====  ========  ========================================================
clk            in   1                compute clock
rst_n          in   1                compute reset, low active, asserted asynchronously
act_valid      in   1      clk       activation beat
act_data       in   1088   clk       activation blocks 0 to 7 (8 x 136)
act_hdr_valid  in   1      clk       activation header
act_hdr_exp    in   8      clk       header exponent EA
act_hdr_sweep  in   1      clk       start-of-sweep bit of the activation header
wgt_valid      in   1      clk       weight beat
wgt_data       in   544    clk       weight blocks 0 to 3 (136 x ``COLUMNS``)
wgt_hdr_valid  in   1      clk       weight header
wgt_hdr_exp    in   8      clk       header exponent EW
out_valid      out  1      clk       output block present, one cycle per block
out_data       out  136    clk       output block
out_credit     in   1      clk       one credit returned for each cycle it is high
out_active     out  1      clk       high while the compute side is out of reset
ring_clk       in   1                ring clock, asynchronous to clk
ring_rst_n     in   1                ring reset, low active, asserted asynchronously
ring_in        in   1      ring_clk  serial data into the ring
ring_shift     in   1      ring_clk  shift the chain by one bit
ring_capture   in   1      ring_clk  load the shadow and the status bits into the chain
ring_update    in   1      ring_clk  copy the chain to the shadow and request a copy
ring_out       out  1      ring_clk  serial data out of the ring (chain bit 0)
scan_en        in   1                scan shift enable, also the clock gates' test enable
test_mode      in   1                selects the raw reset ports for the reset synchronizers
scan_in        in   20               scan chain inputs
scan_out       out  20               scan chain outputs
=============  ===  =====  ========  ========================================================

The scan chains are numbered as follows. Chains 2c and 2c + 1 run through
the four tiles of tile column c (chains 0 to 7), chains 8 to 18 hold the
top's compute-domain registers, and chain 19 holds the ring-domain
registers. Every chain lies in one clock domain. In the functional mode
``scan_en`` and ``test_mode`` are both 0.

3 Blocks
========

A block is 136 bits. It holds 16 signed INT8 mantissas and one shared E8M0
exponent, laid out as shown below.

=========  ============  =========================================
Bits       Field         Meaning
=========  ============  =========================================
8i+7..8i   mantissa i    two's complement, -128 to 127, i = 0..15
135..128   exponent e    unsigned, 0 to 255
=========  ============  =========================================

An input element has the value m x 2^(e - 127). Code 255 is an ordinary
exponent and no code is reserved. Activation block b lies at bits
136b+135..136b of ``act_data`` and weight block c at bits 136c+135..136c of
``wgt_data``.

4 Passes and sweeps
===================

4.1 Beats
---------

A beat is a cycle in which ``act_valid`` and ``wgt_valid`` are both high.
A cycle with exactly one of them high is discarded and sets ``lone_valid``.
In a beat, activation block b belongs to output row b of the current half
and weight block c to output column c of the current column group.

4.2 Headers
-----------

Each stream has one header slot. A cycle with ``act_hdr_valid`` high writes
``act_hdr_exp`` and ``act_hdr_sweep`` into the activation slot, and a cycle
with ``wgt_hdr_valid`` high writes ``wgt_hdr_exp`` into the weight slot.
``act_hdr_sweep`` is ignored in a cycle with ``act_hdr_valid`` low. The
header is pending from the next cycle on, so a header never acts on a beat
of its own cycle. A header that arrives while its slot already holds a
pending header replaces it and sets ``hdr_overrun``. A header that arrives
in the cycle in which a beat consumes the pending one simply fills the slot
again and sets nothing.

For a pass with no lost cycle, both headers arrive no earlier than the cycle
of the previous pass's last beat and no later than the cycle before the
pass's first beat.

4.3 Beat outcomes
-----------------

Each beat is handled by the state of the pass and the header slots at the
start of its cycle, as given in the table below.

==========  ===============  =============================================================
Pass open   Headers pending  Outcome
==========  ===============  =============================================================
no          both             opens a pass as its first beat, with EA and EW from the slots, which empty
no          one              discarded, ``hdr_missing``, the pending header stays
no          none             discarded, ``no_pass``
yes         none or one      counts in the open pass
yes         both             closes the open pass short (``pass_short``), then opens a new pass as above
==========  ===============  =============================================================

A pass closes after ``pass_blocks`` beats. Its last beat loads the result
registers with the sums including that beat. A pass closed short gives no
result. Its sums are dropped, it loads no result register, writes no SRAM
word or scale entry and sends no output block. It only sets ``pass_short``
and takes its place in the pass count of the sweep. Beats that are
discarded change no pass, no slot and no count.

4.4 Sweeps
----------

A sweep is 2 x G passes, where G is ``sweep_groups``. Passes are numbered
from 0 within the sweep. Pass p < G is the first half of column group g = p
and computes output rows 0 to 7. Pass p >= G is the second half of group
g = p - G and computes output rows 8 to 15. Column group g covers output
columns ``COLUMNS`` x g to ``COLUMNS`` x g + ``COLUMNS`` - 1. After pass
2G - 1 the next pass opened is pass 0 of a new sweep.

The feeder sets ``act_hdr_sweep`` in the header of pass 0 of every sweep.
A pass opened with a sweep bit of 1 in the activation slot is pass 0 of a
new sweep. If the pass count of the sweep in progress is not back at 0,
that sweep is left unfinished and ``sweep_short`` is set. A pass opened with
a sweep bit of 0 continues the sweep in progress, and at a pass count of 0
(after a complete sweep or a compute reset) it starts a new sweep without a
flag. Because of this rule a lost header or a compute reset in mid-sweep
misplaces passes only up to the next sweep bit, after which the halves
pair correctly again.

``pass_blocks``, ``sweep_groups`` and ``round_mode`` are taken from the live
configuration when pass 0 opens, by either rule, and hold for the whole
sweep. A pass closed short counts as a pass of its sweep. A compute reset
returns the engine to pass 0 with no pass open.

5 Arithmetic
============

For output (row b, column c) each beat adds one term to a 32-bit
accumulator. The term is computed as follows.

.. code-block:: text

   P     = sum over i = 0..15 of a_i * w_i          (|P| <= 2^18)
   da    = max(0, EA - ea)
   dw    = max(0, EW - ew)
   d     = min(31, da + dw)
   term  = (P * 2^6) >>> d                           (32-bit, arithmetic, truncating)
   acc   = term          on the first beat of a pass
   acc   = acc + term    on every other beat         (32-bit, wraps)

ea is the exponent of activation block b and ew that of weight block c in
the same beat. A block exponent above its header (ea > EA or ew > EW) counts
as distance 0 and sets ``exp_above``, for any block of a beat that counts
in a pass. Over 64 beats the sum stays within 2^30, so the accumulator does
not wrap in legal use. An accumulator v with scale S = EA + EW (9 bits,
0 to 510) has the value v x 2^(S - 260).

6 Drain
=======

The result load of a pass starts its drain, which handles output column j
of the pass's group in the j-th cycle after the load, for j = 0 to
``COLUMNS`` - 1. A first-half pass of group g stores column j in SRAM
address ``COLUMNS`` x g + j and stores its scale S in scale entry g. A
second-half pass of group g reads the same address and scale entry and
sends the column, upper rows with the stored scale SU and lower rows with
its own scale SL, to the requantizer with the sweep's ``round_mode``.

Only the last beat of a full pass loads the result registers, so two result
loads are at least ``pass_blocks`` (4 or more) cycles apart and two drains
never overlap. Every pass that loads a result drains all ``COLUMNS``
columns.

A second-half pass whose first-half pass of the same group and sweep was
closed short, or never opened in that sweep, reads SRAM words and a scale
entry that this sweep did not write. Its columns are requantized and sent
in their place in the column order, but their upper rows, their output
blocks and their effect on ``out_range`` are undefined. The SRAM contents
are unknown at power-up and are never reset.

7 Requantization
================

7.1 Scale and exponent
----------------------

A column has 16 accumulators v_0 to v_15. Rows 0 to 7 carry scale SU and
rows 8 to 15 carry scale SL. The requantizer computes the output exponent
as follows.

.. code-block:: text

   S        = max(SU, SL)
   delta_k  = min(48, S - S_k)            (S_k = SU for k < 8, SL otherwise)
   a_k      = v_k >>> delta_k
   M        = max over k of |a_k|         (33 bits, so |-2^31| is exact)
   L        = bit length of M             (0 for M = 0)
   s        = max(0, L - 7)
   E        = S + s - 133                 (signed)

The output exponent and the shift that is used for the mantissas follow
from E as given in the table below.

=============  =====  ================  ===========================================
Range          E_out  Shift s'          Mantissas
=============  =====  ================  ===========================================
0 <= E <= 254  E      s                 rounded as in 7.2
E > 254        254    s                 +127, 0 or -127 by the sign of the value rounded as in 7.2, ``out_range``
E < 0          0      s - E             rounded as in 7.2 with the larger shift, ``out_range``
=============  =====  ================  ===========================================

The engine never sends exponent code 255. A column of zeros has M = 0,
s = 0 and E = S - 133, which is out of range low for S < 133.

7.2 Rounding
------------

Each mantissa is shifted once, by its half's distance and the output shift
together, so that every dropped bit takes part in rounding.

.. code-block:: text

   t   = min(48, delta_k + s')
   q   = floor(v_k / 2^t)                 (arithmetic shift)
   f   = v_k mod 2^t                      (the t dropped bits, unsigned)

   round_mode 0, nearest-even:
     up = 1 if f > 2^(t-1), or f = 2^(t-1) and q is odd; up = 0 for t = 0
   round_mode 1, stochastic:
     f16 = f >> (t - 16) for t >= 16, f << (16 - t) for t < 16
     up  = 1 if f16 + r_k >= 2^16

   m_k = q + up, saturated to -127..+127

r_k is the 16-bit state of lane k's LFSR. Mantissa k of the output block is
m_k (row k), and the block's value is m x 2^(E_out - 127). A value that
rounds to -128 leaves as -127.

7.3 LFSR
--------

Each lane k (k = 0 to 15) has a 16-bit Galois LFSR. One step is given
below.

.. code-block:: text

   next = (x >> 1) ^ (x[0] ? 16'hB400 : 16'h0000)

All 16 lanes step once for every column that is requantized, in either
rounding mode, and that column uses the states before the step. A pass
closed short has no columns and does not step the LFSRs. A column dropped
at a full output queue has been requantized and has stepped them. Each lane
is loaded with its seed at compute reset and at every configuration copy,
and a zero seed is loaded as 16'h0001 without a flag. When a copy and a
step fall in the same cycle, the column uses the old state and the lanes
load the new seed.

8 Output
========

8.1 Queue
---------

Requantized columns enter a queue of 4 blocks. A block counts as held from
the cycle after it enters until the end of the cycle in which it is on
``out_data`` with ``out_valid`` high. A column that arrives while 4 blocks
are held is dropped and sets ``out_drop``, even if a block is on the port
or starts to leave in the same cycle. Blocks leave in column order, which is
the order of the second-half passes and, within a pass, column 0 to
``COLUMNS`` - 1. A second-half pass closed short sends no block. When
``out_drop`` is clear, the sent blocks are exactly the expected blocks in
order. When it is set, they are the expected blocks in order with some
removed.

The latency from a beat to its output block is not part of the interface,
and the testbench does not check it. In the built engine, when the last
beat of a second-half pass is sampled at ``clk`` edge n and the engine
holds a credit, the pass's column 0 is on the port with ``out_valid`` high
from edge n + 11. The other columns follow one a cycle while credits
last.

8.2 Credits
-----------

The engine holds a credit count of 0 to 15. The count and the
outputs follow the rules below.

* The count is 0 after a compute reset.
* ``out_credit`` high in a cycle adds one credit at the end of that cycle.
* ``out_valid`` is high for exactly one cycle per block, and only in a
  cycle that starts with a count of at least 1. Each block sent takes one
  credit, at the end of its ``out_valid`` cycle. ``out_data`` carries the
  block in that cycle and is undefined in every other cycle.
* A block is started only in a cycle in which a credit is left after the
  block on the port (the count, less 1 if ``out_valid`` is high), and it is
  on the port in the next cycle. A credit is counted at the end of the cycle
  in which it arrives, so it can start a block from the next cycle and
  release one onto the port two cycles after its own.
* A credit and a send in the same cycle both take effect, so the count is
  unchanged.
* A credit that would raise the count above 15 is ignored and sets
  ``credit_overflow``. With a send in the same cycle a credit at count 15 is
  not ignored.
* A credit in the cycle in which the queue fills is counted normally.
* ``out_credit`` is ignored while ``out_active`` is low.

8.3 Consumer rule
-----------------

The consumer must follow the rule below, which keeps the credit count
right across a reset of either side.

1. When it sees ``out_active`` rise, it forgets every credit it gave
   before and grants one credit for each entry it has free (1 to 15), one
   per cycle from the first cycle in which ``out_active`` is high.
2. Afterwards it returns one credit for each entry it frees.
3. A reset of the consumer alone while ``out_active`` stays high must not
   grant its depth again. The integration resets the consumer together with
   the engine.

9 Configuration ring
====================

9.1 Chain and commands
----------------------

The ring is a chain of 285 bits in the ``ring_clk`` domain. The commands
act at a rising edge of ``ring_clk`` as listed below.

============  ======================================================================
Command       Action
============  ======================================================================
ring_shift    chain <= {ring_in, chain[284:1]}
ring_capture  configuration fields of the chain <= shadow, status field <= status bits
ring_update   shadow <= chain, then request a copy into the compute domain (9.4)
============  ======================================================================

``ring_out`` is chain bit 0 straight from its register. A value V is
loaded by shifting V[0] first and V[284] last, 285 shifts in all, and it is
read out by a capture followed by 284 shifts, bit 0 first. When several
commands fall in one edge, ``ring_update`` takes the chain as it was before
that edge, and ``ring_capture`` wins over ``ring_shift``. A capture and an
update in one edge therefore exchange the chain's configuration fields and
the shadow.

9.2 Fields
----------

The chain holds the fields below. The reset value is that of the live
configuration after a compute reset. The chain itself is all zero after a
ring reset, and the shadow has no reset, so a capture before the first
update returns undefined configuration fields.

================  =============  =========================  =================================
Field             Chain bits     Reset value                Legal range
================  =============  =========================  =================================
pass_blocks       6:0            4                          4 to 64 (beats per pass, K / 16)
sweep_groups      15:7           1                          1 to 64 (256 / ``COLUMNS``)
round_mode        16             0 (nearest-even)           0 or 1 (stochastic)
seed k            16k+32:16k+17  16'hACE1 ^ (16'h0101 x k)  any, 0 is loaded as 16'h0001
status            284:273        0                          write 1 to clear (9.3)
================  =============  =========================  =================================

Seed k is given for k = 0 to 15, so seed 0 lies at bits 32:17 and seed 15
at bits 272:257.

9.3 Status bits
---------------

The status bits are sticky. Each is set in the cycle of its event. A bit set
by a beat or a header is set one ``clk`` edge after the edge that samples it
(``exp_above`` two edges after), and ``credit_overflow`` at the edge that
samples its credit. A bit is cleared by a copy whose status field holds a 1
at its position. When a clear and a set of the same bit fall in one cycle,
the set wins. The bits are listed below by their position in the status
field.

===  ===============  ======  ===============================================================
Bit  Name             Domain  Set when
===  ===============  ======  ===============================================================
0    lone_valid       clk     exactly one of ``act_valid`` and ``wgt_valid`` is high
1    hdr_missing      clk     a beat finds no pass open and exactly one header pending
2    hdr_overrun      clk     a header arrives while its slot holds a pending header
3    pass_short       clk     a pass is closed short by the first beat of the next
4    no_pass          clk     a beat finds no pass open and no header pending
5    exp_above        clk     a block of a counted beat has its exponent above its header
6    cfg_range        clk     a copy clamps ``pass_blocks`` or ``sweep_groups``
7    out_drop         clk     a requantized column finds the output queue full
8    credit_overflow  clk     a credit would raise the count above 15
9    out_range        clk     a requantized column is out of range high or low
10   sweep_short      clk     a sweep bit opens pass 0 while the pass count is not at 0 (4.4)
11   update_lost      ring    ``ring_update`` arrives while the ring side is busy (9.4)
===  ===============  ======  ===============================================================

Bits 0 to 10 are cleared by a compute reset and by a copy, and reach the
chain through a 2-flop synchronizer each, so a capture at the 4th
``ring_clk`` edge after the ``clk`` edge that set a bit, or later, sees it.
Bit 11 is cleared by a ring reset and by an accepted ``ring_update`` whose
chain bit 284 is 1. An update that is ignored because the ring side is busy sets
``update_lost`` even when its own bit 284 is 1.

9.4 Copy into the compute domain
--------------------------------

The shadow reaches the live configuration through a four-phase request
and acknowledge, with the signals below.

===========  ========  =================================================================
Signal       Domain    Behaviour
===========  ========  =================================================================
req          ring      set by an accepted update, cleared when ack_synced is seen high
ack_synced   ring      ack through a 2-flop synchronizer
busy         ring      req or ack_synced. An update while busy is ignored: the shadow and req
                       are unchanged and ``update_lost`` is set
req_s        clk       req through a 2-flop synchronizer
ack          clk       ack <= req_s
armed        clk       cleared by a compute reset, set in every cycle with req_s low
copy         clk       happens in a cycle with req_s high, ack low and armed high
===========  ========  =================================================================

A copy does the following in one cycle.

* ``pass_blocks`` and ``sweep_groups`` are taken from the shadow, clamped
  into their legal ranges (below the minimum to the minimum, above the
  maximum to the maximum). A clamp sets ``cfg_range``.
* ``round_mode`` and the seeds are taken, and every LFSR is loaded (7.3).
* Every compute-domain status bit whose shadow status bit is 1 is cleared.

The new ``pass_blocks``, ``sweep_groups`` and ``round_mode`` take effect
from the first pass 0 whose first beat is sampled at the copy's ``clk``
edge or later. The seeds
and the status clear act at once. The copy falls 3 or 4 ``clk`` edges after the
``ring_clk`` edge of the update, and its exact cycle depends on the phase
of the two clocks. A testbench that checks stochastic output or the first
sweep of a new configuration therefore updates while no pass is open and
waits at least 8 ``clk`` cycles after the update before the next pass. The
ring side is busy for at most 8 ``ring_clk`` cycles plus 8 ``clk`` cycles
after an accepted update.

Reading and clearing the status is done with a capture, 284 shifts to read
the bits out and 285 shifts to write back a value whose status field holds
1 for each bit to clear, then an update. A capture directly followed by an
update copies the shadow again and clears every bit that was set at the
capture.

10 Resets
=========

10.1 Compute reset
------------------

``rst_n`` is asserted asynchronously and released synchronously through a
2-stage synchronizer and a reset tree of equal depth, so every register
group leaves reset in the same cycle. A compute reset alone clears the
items below.

* Pipeline valids, the pass state (no pass open, no header pending, pass
  0), the drain and the requantizer. Partial results in flight are lost.
* The output queue, the credit count (0) and ``out_active`` (low).
* armed, so a request raised before the release is acknowledged without
  a copy.
* The live configuration (reset values of 9.2), the LFSRs (reset seeds) and
  status bits 0 to 10.

It leaves the ring chain, the shadow, req and ``update_lost`` as they are.
ack follows req_s through the reset, so the ring side of an update in flight
is free within the bound of 9.4. The SRAM contents and the accumulators are
not reset.

In the built engine ``out_active`` falls at the 3rd ``clk`` edge after
``rst_n`` falls and rises at the 5th ``clk`` edge after ``rst_n`` rises
(one edge later when the release falls within the setup window of an
edge). The interface holds it only to the bounds that the testbench checks:
it falls no later than the 8th edge after ``rst_n`` falls and rises between
the 2nd and the 16th edge after ``rst_n`` rises.

While ``out_active`` is low, no beat, header or credit is accepted. Let
cycle A be the first cycle in which ``out_active`` is high. A beat, header
or credit presented in cycle A is accepted, and everything presented
before cycle A is ignored and sets no status bit. A ``ring_update`` whose
copy would fall while the compute side is in reset is acknowledged without
a copy (9.4), so software repeats the update after ``out_active`` rises.

10.2 Ring reset
---------------

``ring_rst_n`` is released in the same way in the ``ring_clk`` domain. A
ring reset alone clears the chain, req and ``update_lost``. It never changes
the shadow or the live configuration, and it never causes a copy. Its fall
reaches the chain, req and ``update_lost`` through registers at the 1st
``ring_clk`` edge after it, so a command sampled at that edge still acts,
and commands sampled from the 2nd edge until the release are ignored. An
update at the 1st edge is taken whole, the shadow and req together, and its
copy follows as in 9.4. When the fall lies in the setup window of the edge
before, the update at the 1st edge is either taken whole or ignored whole.
Counting the first rising ``ring_clk`` edge after ``ring_rst_n`` rises as
edge 1, commands sampled at edges 1 to 3 are ignored and a command at edge 4
or later is accepted. ``ring_out`` is 0 from the 2nd ``ring_clk`` edge after
``ring_rst_n`` falls until the first accepted shift or capture.

An update whose request is still in flight when ``ring_rst_n`` falls
either ends in exactly one copy of the shadow it wrote, or in none. It is
never copied twice, and no value cleared by the reset is ever copied.

10.3 Minimum length
-------------------

The minimum lengths below cover each domain's synchronizer, its reset tree
and the far side of the handshake.

===========  ============================================  =====================================
Reset        Minimum low time                              What it must clear
===========  ============================================  =====================================
rst_n        64 ``clk`` cycles, ``ring_clk`` running or    synchronizer, reset tree, pipeline,
             stopped                                       drain and armed
ring_rst_n   8 ``ring_clk`` cycles and 64 ``clk`` cycles   synchronizer, reset tree, req, and ack
                                                           falling behind req
===========  ============================================  =====================================

After a ring reset of this length the first update is accepted and not
lost. The two resets can be applied alone, together or overlapping in any
order.

10.4 Handshake outcome after each reset
---------------------------------------

The outcome of an update in flight depends on where the handshake stands
when a reset is applied, as listed below.

===========================  ============================================  =====================================
Handshake state at reset     After a compute reset alone                   After a ring reset alone
===========================  ============================================  =====================================
idle (req low, ack low)      no copy, live configuration at reset values   no copy, live configuration unchanged
req high, not yet copied     acknowledged without a copy, so the update    one copy or none, then idle
                             must be repeated
copied, req and ack high     ack stays high, no second copy                the copy stands, then idle
req low, ack still high      ack falls, armed sets, idle                   idle once ack falls
===========================  ============================================  =====================================

In every case a compute reset also returns the live configuration to its
reset values, and a ring reset leaves it as it stands.

11 Requests that meet
=====================

Where two requests meet on one resource in one cycle, the outcome is given
below. Pairs that are not listed do not interact.

=================================  ===================================================================
Requests in one cycle              Outcome
=================================  ===================================================================
header and last beat of a pass     the beat closes its pass, the header is pending from the next cycle
header and beat inside a pass      the beat counts in the pass, the header is pending from the next cycle
header and consuming beat          the beat takes the old header of that stream, the new one is pending
                                   from the next cycle, no ``hdr_overrun``
second header                      the new one replaces the pending one, ``hdr_overrun``
both headers pending, pass open    the beat closes the open pass short (``pass_short``), whose sums are
                                   dropped, and opens the next pass
sweep bit and pass count not 0     the pass opened is pass 0 of a new sweep, ``sweep_short``, and also
                                   ``pass_short`` if a pass was open
credit and queue filling           the credit is counted
credit and send                    both act, the count is unchanged, no overflow at 15
credit at count 15, no send        ignored, ``credit_overflow``
column at full queue and a send    the column is dropped, ``out_drop``
ring_update and ring_shift         the shadow takes the chain before the shift, the chain shifts
ring_update and ring_capture       the shadow takes the chain before the capture, the chain takes the
                                   old shadow and the status bits as they stood before the edge
ring_capture and ring_shift        capture wins, no shift
ring_update while busy             ignored, ``update_lost`` (the set wins over its own clear)
copy in mid-sweep                  fields act from the next sweep, seeds and status clear act at once
copy as pass 0 opens               fields act from the following sweep when the copy falls at the edge
                                   after the one that samples the first beat of pass 0
copy and LFSR step                 the column uses the old state, the lanes load the seeds
clear and set of one status bit    the set wins, the bit stays 1
=================================  ===================================================================

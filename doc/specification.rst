Shader slice specification
==========================

The shader slice runs pixel shader programs for one slice of the GPU's shader
array. Waves of 16 pixels arrive as attribute beats on the west edge, run a
program of up to 128 instructions from the program store, fetch texels over the
north edge and leave as FP16 colors on the east edge. The GPU carries 32
identical slices, each a flat hard macro on ASAP7.

The slice has two clocks. ``clk`` (1.25 ns, 800 MHz at SS, 0.63 V, 100 C) runs
the shader core and ``ring_clk`` (5.0 ns) runs the configuration ring. They are
asynchronous to each other.

Ports, transfers and the conditions placed on the neighbouring units are in the
interface document (Shader slice interface). This document describes the
behaviour behind the ports.

Units
-----

================== ==============================================================
Unit               Job
================== ==============================================================
wave_scheduler     Eight wave slots, instruction fetch, scoreboard, issue of one
                   instruction a cycle
operand_collector  One a lane. Reads the lane's temporary banks and selects
                   temporaries, scalar registers, constants and immediates
fma_lane           One a lane. FP32 fused multiply-add in four stages
scalar_alu         32-bit integer ALU and the scalar registers, eight 32-bit
                   registers a wave
texture_unit       Builds quad requests, owns the texel staging memory and its
                   16 quad slots, drains texels into the temporaries
color_exporter     Rounds FP32 colors to FP16 and sends one quad a beat
attribute_loader   Writes attribute beats into a free wave slot and launches the
                   wave
ring_node          The slice's register stage of the configuration ring
word_sync          The handshaked word transfer from ``ring_clk`` into ``clk``
config_regs        Constants, the program start and program store writes
================== ==============================================================

The number of lanes is the parameter ``LANES``. Each lane handles one pixel a
cycle, so a vector instruction occupies the lanes for ``P = 16/LANES`` cycles.
The slice ``shader_slice`` is built with ``LANES = 2`` (see Size), so
``P = 8``. The four-lane slice ``shader_slice_x4`` is a derivative with the same
ports and ``LANES = 4`` (``P = 4``), described under Four-lane slice.

Instruction word
----------------

An instruction is 64 bits.

=========== ========= ===========================================================
Bits        Field     Use
=========== ========= ===========================================================
63:60       opcode    Operation, see below
59          phase     Wait until every earlier FETCH of the wave has drained
58          end       Last instruction of the program (EXPORT only)
57:54       dst       Destination temporary (vector), scalar register in 56:54
                      (scalar), group g in 55:54 (FETCH, EXPORT)
53:48       src_a     Operand a
47:42       src_b     Operand b
41:36       src_c     Operand c
35          neg_ab    Negate the product (FFMA, FMUL) or a (FADD)
34          neg_c     Negate c (FFMA, FADD)
33:32       --        Reserved, written as zero
31:0        imm       Immediate; sampler index in 3:0 for FETCH
=========== ========= ===========================================================

======= ======= ========== ====================================================
Opcode  Name    Class      Operation
======= ======= ========== ====================================================
0x0     NOP     scalar     Nothing
0x1     FFMA    vector     d = (+/-) a * b (+/-) c, one rounding
0x2     FMUL    vector     d = (+/-) a * b, computed as an FFMA with c = -0.0
0x3     FADD    vector     d = (+/-) a (+/-) c, computed as an FFMA with b = 1.0
0x4     FETCH   vector     Texture fetch at (u, v) = (a, b) with sampler imm[3:0];
                           the texels land in temporaries 4g to 4g+3
0x5     EXPORT  vector     Export temporaries 4g to 4g+3 as RGBA FP16
0x6     --      scalar     Reserved, executes as NOP
0x7     --      scalar     Reserved, executes as NOP
0x8     SADD    scalar     s = a + b (modulo 2^32)
0x9     SSUB    scalar     s = a - b (modulo 2^32)
0xA     SAND    scalar     s = a & b
0xB     SOR     scalar     s = a | b
0xC     SXOR    scalar     s = a ^ b
0xD     SSHL    scalar     s = a << b[4:0]
0xE     SSHR    scalar     s = a >> b[4:0], logical
0xF     SMOV    scalar     s = a
======= ======= ========== ====================================================

FETCH, EXPORT and the FMA class (FFMA, FMUL, FADD) are vector-pipe
instructions. The end bit is only honoured on EXPORT.

Operands
~~~~~~~~

A six-bit operand select names the source of a, b and c.

============= ============================================================
Select        Source
============= ============================================================
0x00 to 0x0F  Temporary t0 to t15 of the pixel
0x10 to 0x17  Scalar register s0 to s7 of the wave
0x18 to 0x1F  Reserved, reads zero
0x20 to 0x2F  Constant c0 to c15
0x30 to 0x3F  The immediate imm
============= ============================================================

Scalar registers, constants and the immediate are wave-uniform and are
broadcast to every lane. A scalar instruction that selects a temporary reads
zero. A vector instruction reads a scalar register, constant or immediate as
the 32-bit pattern of an FP32 value.

Floating point
~~~~~~~~~~~~~~

The FMA class computes the exact value of ``p + c``, with ``p = a * b``,
and rounds it once to FP32, round to nearest even.

- A denormal input is taken as a zero of the same sign.
- If the rounded magnitude, computed with an unbounded exponent, is below
  2^-126, the result is a zero with the sign of the exact value.
- A rounded magnitude above the largest finite value gives an infinity.
- A NaN input, 0 x infinity, or infinity minus infinity gives the quiet NaN
  0x7FC00000.
- An exact zero sum is +0, except that (-0) + (-0) gives -0. The sign of a
  zero product is the exclusive OR of the signs of a and b and of neg_ab.

EXPORT converts each FP32 component to FP16, round to nearest even, with FP16
subnormals produced as IEEE 754 specifies. A denormal FP32 input is taken as a
zero of the same sign, an overflow gives an infinity of the same sign and any
NaN gives 0x7E00.

The drain converts each FP16 texel component exactly to FP32. FP16 subnormals
become normal FP32 values, infinities stay infinities and any NaN gives
0x7FC00000.

Temporaries and banks
---------------------

Each pixel has 16 FP32 temporaries, held in eight two-port 128x64 banks.
Temporary t of pixel p in wave w lives in bank ``{p[3:2], t[1]}`` at address
``{w, p[1:0], t[3:2]}``, in bits 31:0 for even t and bits 63:32 for odd t. The
mapping does not depend on ``LANES``. At four lanes, lane l owns banks 2l and
2l+1 and pixels 4l to 4l+3, so lane l serves quad l. At two lanes, lane l owns
banks 4l to 4l+3 and pixels 8l to 8l+7.

Each cycle a lane reads one 64-bit word from each bank of the current pixel's
pair (``t[1]`` = 0 and 1). An instruction's bank multiplier m is the largest
number of different words (``t[3:2]``) that its temporary sources need from one
bank of the pair, and at least 1. Only the sources that the operation reads
count: a, b and c for FFMA, a and b for FMUL and FETCH, a and c for FADD.
EXPORT reads temporaries 4g to 4g+3, one word from each bank, so its m is 1.

The operand placement rule follows: an instruction runs at the full rate only
when m = 1, that is, when its temporary sources use at most one word of each
bank. ``t0*t1 + t2`` and ``t4*t6 + c3`` keep the rule; ``t0*t4 + t8`` has
m = 3 and ``t0*t4`` has m = 2.

Vector pipeline
---------------

A vector-pipe instruction occupies one slot of ``m x P`` cycles. All lanes run
in lockstep, and the lanes handle pixel index k of their pixels (0 to P-1) in
order. With m = 1, edges counted from the issue register are:

===== ========== ===================================================
Stage Edge       Work
===== ========== ===================================================
IS    0          Wave and instruction selected, scalar and constant
                 operands read
DS    1          Instruction, scalar and constant values registered
                 in every lane
RD    2+k        Bank read address sampled, one word from each bank
OC    3+k        Read data and broadcast operands selected into the
                 collector register
X1-X4 4+k to 7+k Multiply, align and add, normalize, round
WB    8+k        Result written as one masked 32-bit half
===== ========== ===================================================

Because DS is reloaded at every slot boundary, each lane copies the fields and
broadcast values into a slot register at edge 2, and the control fields then
travel down the pipe with each pixel.

With m above 1, word j (0 to m-1) of pixel k is read at edge ``2 + m*k + j``,
OC is at ``2 + m*(k+1)``, and write-back at ``7 + m*(k+1)``.

A wave's next vector-pipe instruction issues at least
``D = 7 + (m-1) x P`` cycles after its previous one, where m is the previous
instruction's multiplier, whether or not it depends on it. The read of pixel
k by the next instruction is then sampled after the write of pixel k. Because
a vector instruction also waits for the previous slot to end, the distance seen
from the ports is ``max(D, m x P)``. With m = 1 that is 7 cycles at four lanes
and 8 cycles (the slot) at two, within the limit of 9.

Scalar instructions
~~~~~~~~~~~~~~~~~~~

A scalar instruction reads its operands at IS, computes in the next cycle and
writes its result at edge 2. The wave's next instruction, scalar or vector,
issues at least two cycles after it and reads the new value.

Scheduler and scoreboard
------------------------

A wave slot holds the wave's tag, its PC, a two-entry instruction buffer, its
scalar registers, its count of outstanding quad slots, its count of vector
instructions in the pipe and its issue distances. The program store serves one
fetch a cycle, round robin over the waves whose buffers have room. A
configuration write takes the port ahead of fetch for one cycle.

Each cycle at most one instruction issues. A vector-pipe instruction issues
only when the previous slot has ended, and a scalar instruction in any cycle in
which no vector instruction issues. At a slot boundary a ready vector
instruction goes ahead of every scalar one. Within each class the wave launched
first issues. A wave is ready when its buffer holds an instruction, its issue
distances have passed, and for FETCH four quad slots are free. Every
scalar-class word (NOP and the reserved opcodes too) holds back the wave's next
instruction by two cycles. A vector instruction puts no distance in front of a
following scalar one.

Fetch for a wave stops once its end EXPORT is in the buffer. The PC wraps from
127 to 0.

An instruction with the phase bit set waits until every texel of the wave's
earlier FETCHes has been written into its temporaries. A program that reads a
FETCH's destination without a phase bit in between reads undefined values.

The EXPORT with the end bit is the wave's last instruction. The slot is freed
when that EXPORT has issued, none of the wave's instructions is left in the
vector pipe and none of its quad slots is outstanding. The in-pipe count moves
with the pipe, so a hold never lets a late write-back land in the next wave's
temporaries.

Texture path
------------

The staging memory (two-port 64x64) holds 16 quad slots of four RGBA FP16
texels. FETCH reserves, at issue, the four lowest quad slots that were free
four cycles before, one for each quad of the wave, and cannot issue without
them. The slots are marked busy in
the cycle after issue, and the search for the next four runs in the cycles that
follow, which is safe because two FETCHes are at least one slot apart. Each lane reads (u, v) for its
pixels and forms one 256-bit request a quad, tagged with the quad slot. The
texture unit answers each request with four texels, each tagged
``{quad slot, pixel in quad}``, in any order. A return to a quad slot that is
not outstanding is dropped.

The drain reads a returned texel from the staging memory, converts it to FP32
and writes temporaries 4g to 4g+3 of its pixel as two full words, R and G into
the bank with ``t[1]`` = 0 and B and A into the bank with ``t[1]`` = 1, at word
g. A quad slot is freed when the eight words of its four texels are written,
and the wave's outstanding count is lowered in the next cycle.

Latency hidden at the full rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A wave of a 16-instruction program occupies the lanes for ``16 x P`` cycles,
128 at two lanes. Each FETCH holds four of the 16 quad slots from its issue
until the last word of its texels is written, which spans the time its
requests take to leave, the texture latency L and the drain. The slots also
stand idle while every wave that needs them waits at a phase boundary or for
slots. Beyond the latency that the slots cover, the rate falls, and waves wait
at their phase boundaries without a deadlock.

The latency hidden at the full rate depends on the program. For the bench's
throughput workload (``+test=workload``, two FETCHes a wave), with every
texel returned L cycles after its request, the slice holds the full rate up to
about 180 cycles of latency at two lanes and about 64 at four. Another program
can be slower. The workload reads these cycles a quad (``make slot-rate
TOP=shader_slice_x4``, mean over seeds 1 to 4, at commit 988cbb0):

============== =========== ===========
Latency L      Two lanes   Four lanes
(cycles)
============== =========== ===========
64             30.88       15.95
108            31.75       18.90
128            30.75       21.04
160            31.75       24.92
180            31.69       27.18
200            33.17       29.66
236            37.31       34.10
============== =========== ===========

The two-lane bench measures the workload over 64 quads, so its figures move by
up to 1.3 cycles around the full rate of 32. The grade and the compact read
the four-lane figures exactly.

Bank write ports
~~~~~~~~~~~~~~~~

Each bank's write port serves, in this priority, FMA write-back, the texel drain
and the attribute loader. FMA write-back has a fixed latency and never waits.
The drain and the loader write each bank of a texel or beat independently.

Export path and backpressure
----------------------------

EXPORT reads temporaries 4g to 4g+3 of each pixel, rounds them to FP16 and
forms one 256-bit quad a lane. The exporter sends the quads of one wave in
program order and quad order, with the wave's tag. The order between waves is
free.

Backpressure on ``exp_ready`` or ``tex_req_ready`` stops the whole vector
pipeline. Each output queue computes one cycle ahead whether the quads already
past issue could overflow it, and registers the result in ``pipe_hold``. The
register is kept in several copies: one in each lane (``pipe_hold_lane``,
driving the lane's clock gate and stage enables), one in the scheduler
(``pipe_hold``) and one in each queue (``pipe_hold_queue``). During a hold there
is no issue, no bank read and no FMA write-back, and the slot and
issue-distance counters stop. A read sampled in the cycle before the hold is
kept in a one-entry skid in the collector, which is clocked by the free-running
clock. Texel returns, the drain, attribute loads and the ring keep running.

Each queue (export and texture request) holds one row of four quads, filled by
the lanes as the pixels of one EXPORT or FETCH leave their collectors, and an
output register, so it stores five quads. The hold point is the collector
register. An EXPORT or FETCH whose first pixel is already past the collector
was let through while the row was free, and the next one of its kind reaches
the collector at least one slot later. The queue therefore registers a hold
when its row is still occupied and the first pixel of another instruction of
its kind is in the collector or the pixel register. The row is freed when its
last quad moves into the output register. At two lanes a slot lasts 8 cycles,
but quads 1 and 3 of a row are complete only with pixel 7 and the row leaves
in quad order, so an EXPORT or FETCH in the slot after another of its kind
holds the pipeline for four cycles while the port is ready. The throughput
workload has no such pair, so it runs without a hold.

``exp_ready`` and ``tex_req_ready`` enable the output register's load and the
row's pop directly, so each quad transfers exactly once. A copy of each in a
port flip-flop feeds the hold computation.

Attributes
----------

An attribute beat carries temporaries 4g to 4g+3 of one pixel of a wave. The
loader takes a free wave slot on the wave's first beat, the lowest free slot
first. The beats of one wave arrive before the next wave's first beat, the last
with ``attr_last``. Idle cycles may fall between them, but no beat of another
wave. A beat waits in a two-entry buffer until both of its
words have entered the write queues of their banks (two entries a bank, shared
with the drain). The wave is launched once none of its words is left in those
queues: its PC is set to the program start, s0 to its tag (zero-extended) and
s1 to s7 to zero. Temporaries that no beat wrote hold undefined values.

``attr_ready`` is a register. It is high in the next cycle only if the buffer
can take one more beat after this edge and either a wave is being loaded or a
wave slot is free. A wave already being loaded never waits for a free slot.

Configuration ring
------------------

A ring flit carries valid, hop, addr, data and ack. The slice takes the flit
whose hop is zero and forwards every flit, with hop reduced by one (modulo 32)
and ack set if the slice accepted it. A flit for another slice keeps its ack.

In the hand-off databases, those of ECO 1 (see ECO 1, the single-register
ring stage), only ``ring_out`` is registered. The write strobe, address, data
and next hop are decoded from ``ring_in`` directly, so a flit on ``ring_in``
in ring cycle n leaves on ``ring_out`` in cycle n+1, one ring cycle a slice.
In the base databases, built from the base RTL, every ring input also
has its own flip-flop, the decode reads that register, and the flit leaves in
cycle n+2. The latency to a slice and the time to load a program are given in
the interface document (Shader slice interface, Ring timing).

===================== =====================================================
Address               Register
===================== =====================================================
0x000 to 0x0FF        Program store: instruction i at 2i (bits 31:0) and
                      2i+1 (bits 63:32)
0x100 to 0x10F        Constants c0 to c15
0x110                 Program start, bits 6:0
Others                Accepted and ignored
===================== =====================================================

An even (low) half is held with its instruction address and a valid bit. The
odd half writes the 64-bit instruction only if the valid bit is set for the same
instruction. Every odd half clears the valid bit, and so does either reset.

The slice accepts a flit only while its transfer into ``clk`` is idle and the
core's configuration side is running. The word then crosses by the handshaked
word transfer of the GN4124 core's DMA controller (section "Synchronizers for
control"): a level request with the address and data held stable, and a level
acknowledge back. The configuration registers take an accepted write at the
fourth or fifth ``clk`` edge after the ``ring_clk`` edge that accepts it, and
an odd half reaches the program store one ``clk`` cycle later
(``make reset-figures``).

Resets
------

``rst_n`` and ``ring_rst_n`` may change at any time. Each is sampled by a
two-flop synchronizer of its own domain, which has no reset, and every
flip-flop then resets synchronously. A reset is therefore seen only if its low
time spans a rising edge of its own clock while that clock runs, so it must
last at least one period of that clock. A shorter pulse between two edges can
be missed. The slice sees each pin two edges late: a handshake can still
complete at the first two ``clk`` edges after ``rst_n`` falls, and what it
hands over is dropped by the reset. From the third edge, ``attr_ready``,
``tex_rsp_ready``, ``exp_valid`` and ``tex_req_valid`` are low for as long as
the synchronized core reset is asserted, so a neighbour that shares ``rst_n``
and leaves reset at the first edge that samples it high completes no
handshake until the slice has left reset (``make core-reset-ports``).

A core reset alone clears the waves, queues, quad slots, the constants and the
program start. The program store keeps its contents. While the core is in
reset, ``attr_ready``, ``tex_rsp_ready``, ``exp_valid`` and ``tex_req_valid``
are low. ``attr_ready`` stays low after the core reset until the configuration
side has been reset, as below, so that no wave runs on the constants and
program start from before the reset.

The configuration side (the core half of the word transfer and config_regs) is
reset through a four-phase handshake with the ring side, so that no write is
accepted while it is in reset and no accepted write is lost:

========= ===================================================================
State     Action
========= ===================================================================
RUN       The configuration side runs. A core reset moves to DRAIN
DRAIN     Quiesce request raised. The ring side stops accepting and, once
          its transfer is idle, raises quiet
RESET     The configuration side is reset while the core reset lasts, for at
          least one cycle
RELEASE   Quiesce request dropped. When quiet is seen low, back to RUN. A
          core reset seen here runs the sequence again after RUN
========= ===================================================================

A core reset of a single cycle still runs the whole sequence. While both
resets are asserted together, the ring side accepts nothing, so the sequencer
enters RESET directly, which also gives it a known state at power-up. A write
whose transfer is in flight when both resets are asserted can then be lost.
The handshake crosses into ``ring_clk`` and back, so ``ring_clk`` must run for
a core reset to complete, and ``attr_ready`` stays low until it does. At
power-up ``attr_ready`` rises once the configuration side has been cleared,
which can be before ``ring_clk`` runs: the power-up state of the sequencer and
of the ring side's flip-flops decides it. Otherwise it rises within 10
``ring_clk`` periods and 12 ``clk`` periods of the first ``ring_clk`` edge,
whatever the power-up state, with both resets asserted from power-up: the
longest path, RELEASE with a core reset kept, runs the handshake twice. The
core's request synchronizer resets to 1 and its request detector
to "request already taken", so a request still high after a reset is never
taken as a new word.

``ring_clk`` may stop, without a glitch, while no ring write is in flight. The
core runs on, the ring resumes when the clock starts again, and a core reset
made in the meantime completes once ``ring_clk`` runs.

The reset figures are these. Edges are rising edges counted after the pin
changes, and an output is counted to the edge that drives it. The ranges were
measured with ``ring_clk`` running 2, 4 or 16 times slower than ``clk`` on
the RTL of commit f21eb97 (``make reset-latency`` at commit 6658f05, ``make
reset-figures``):

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Value
     - Clocks that must run
   * - Shortest low time of ``rst_n``
     - One ``clk`` period, spanning a ``clk`` edge
     - ``clk``
   * - Shortest low time of ``ring_rst_n``
     - One ``ring_clk`` period, spanning a ``ring_clk`` edge
     - ``ring_clk``
   * - ``rst_n`` rising to ``tex_rsp_ready`` high
     - High from the third ``clk`` edge
     - ``clk``
   * - ``rst_n`` rising to ``attr_ready`` high
     - High once the configuration side is back in RUN, as in the table
       below
     - ``clk`` and ``ring_clk``
   * - Core reset to the ring side accepting again
     - From the 7th to 13th ``ring_clk`` edge after ``rst_n`` falls for a
       reset of up to about 20 ``clk`` cycles, and from the 4th or 5th
       ``ring_clk`` edge after ``rst_n`` rises from a longer one (``ring_clk``
       4 times slower)
     - ``clk`` and ``ring_clk``
   * - ``ring_rst_n`` rising to the first flit forwarded and accepted
     - A flit on ``ring_in`` at the third ``ring_clk`` edge is taken and
       forwarded, and a write is accepted from the fifth or sixth edge
     - ``ring_clk``

``attr_ready`` rises at these many ``clk`` edges after ``rst_n`` rises (a
beat can be taken from the next edge), at each of the four tops (the grade at
1.00 ns), for resets of 1 to 300 cycles with ``rst_n`` falling at every third
of a ``clk`` period across a ring cycle, with ``ring_clk`` edges 0.05, 0.56
and 0.95 ``clk`` periods after ``clk`` edges, and with ``ring_clk`` 0.6% slow
or fast so that its phase moves. A write is accepted at the ``ring_clk`` edge
that sets ``ring_out_ack``. A ring master cannot see ``rst_n``, and the slice
still accepts a write at the first ``ring_clk`` edges after the fall, up to
the third (the fourth at 2 periods), until the quiesce request reaches the
ring side. The three fixed phases gave equal ranges, each end at most one edge
inside the table's; the moving phase gives the table's ends.

============================ ============ ================ ================
``ring_clk`` period          No write     Write accepted   Write accepted
                             accepted     before the fall  after the fall
============================ ============ ================ ================
2 ``clk`` periods            11 to 19     11 to 28         11 to 34
4 ``clk`` periods            14 to 30     14 to 41         14 to 50
16 ``clk`` periods           38 to 102    38 to 148        38 to 182
============================ ============ ================ ================

A reset that lasts until the configuration side is in reset gives 11 to 13,
14 to 19 and 38 to 55 edges, by where ``rst_n`` rises in the ring cycle; at
16 periods that took 48 cycles with no write, 100 with a write before the
fall and 150 with one after it, of the widths run. A reset of one cycle with
a write accepted at the last edge that accepts it gives the high end. For any
ratio and phase, the handshake's edge count (not a proof) puts the edge that
drives ``attr_ready`` high more than 2 ``ring_clk`` periods and 5 ``clk``
periods after ``rst_n`` rises, and at most 6, 9 or 11 ``ring_clk`` periods
plus 10, 14 or 16 ``clk`` periods after it in the three columns. The measured
figures come from zero-delay simulation, in which a synchronizer takes a
change at the first edge after it however close. In silicon a crossing whose
edges fall close together can take one edge of its receiving clock more, so
a figure can lie outside the table, but within these bounds.

The bench's own ``core_reset`` run, with ``ring_clk`` about 4 times slower and
resets placed across a ring transfer, reads 15 to 49 edges.

At power-up with ``ring_clk`` stopped, ``attr_ready`` rose before ``ring_clk``
ran in 176 to 183 of 500 random power-up states at each top, and in the
others at 4 to 28, 4 to 36 and 4 to 133 ``clk`` edges after the first
``ring_clk`` edge at the three ratios, within the bound above.

A ring reset alone clears the ring stage and the ring half of the transfer,
and, through a synchronizer into ``clk``, the held even half. The address and
data registers of the transfer have no reset, so a write whose request has been
raised still completes in the core. The ring side's acknowledge synchronizer
resets to 1, so it waits for the core's acknowledge to fall before it accepts
again. ``clk`` must be at least twice as fast as ``ring_clk`` (it is four times
as fast), because a ring reset can cut a request to one ring cycle. The core
keeps running.

Scan and clock gating
---------------------

Full scan uses muxed scan flip-flops in eight chains: chains 0 to 6 on ``clk``
and chain 7 on ``ring_clk``. No chain ends on a synchronizer's first stage.
Every wave slot and every lane has a clock gate with its test enable tied to
``scan_en``.

The scan flip-flop of each spare cell island (Spare cells) is a member of a
chain of its own clock. At two lanes chains 0 to 6 hold 26 spare flip-flops
between them and chain 7 holds one, the flip-flop of the island beside the
ring node.

Synthesis also turns each register enable shared by 8 bits or more into a
clock gate of the same cell, with at most 64 bits behind one gate. At two
lanes the enable sets are 3 to 7 bits or 16 and more, so 249 gates take
10,482 register bits and none drives ten registers or fewer. Their test
enables are tied to ``scan_en`` in the layout, as those of the instantiated
gates. The layout places each gate at the middle of its registers and splits
an inferred gate whose registers spread over more than 60 um into two copies
on the same enable. The backpressure risk holds for every gate: a ready port
must reach each gate's enable, through its port flop, ``hold_next`` and the
``pipe_hold`` copies, within one cycle less the clock latency ahead of the
gate, and ``make stall-paths`` reports those paths at SS.

Size
----

The slice was estimated at about 50,000 cells, and the plan counted about
52,000 at four lanes. The lane count was set once, from the synthesis of the
completed RTL, by building the count nearer 50,000. Without clock gating
that synthesis counted 68,788 cells at four lanes and 58,258 at two, so
``shader_slice`` is built with two lanes and is the slice sized to the
estimate. The run table records both counts.

The four-lane slice ``shader_slice_x4`` is a derivative at the planned lane
count, and its counts do not reopen that choice. With release 1.1's settings,
which infer clock gates, the four-lane RTL counts 55,413 cells (55,812 at its
freeze, commit 9d66c35, before the drain fix of commit 2aa5cb6) and the
two-lane slice 40,731, both with the ten memories. Size of the four-lane slice
gives the four-lane count by unit.

The table compares the plan with the first four-lane synthesis of the
completed RTL, without clock gating and before the second queue rows.

================================ =============== ===============
Unit                             Plan, 4 lanes   Synthesis, 4 lanes
================================ =============== ===============
fma_lane, all lanes              24,000          14,860
operand_collector, all lanes     5,000           11,115
Bank write ports and wrappers    2,000           1,198
wave_scheduler                   4,000           6,107
scalar_alu and scalar registers  6,000           7,528
Constants and configuration      2,000           1,801
texture_unit                     3,500           12,060
color_exporter and queue         4,000           3,643
attribute_loader, ring, sync     1,500           5,651
Top-level glue                   --              4,134
Total                            about 52,000    68,788
================================ =============== ===============

The collectors, the texture unit and the attribute loader are larger than
planned. They hold the slot registers, the per-bank write queues of the drain
and the loader, and the quad-slot records, which the plan did not count. The
registers come to about 14,900 against the planned 8,600.

Floorplan
---------

The core is a 3:2 rectangle with its long edges north and south. Its size
was taken at the RTL freeze from the synthesized netlist at 54% utilization
(cells, taps and macros over the core):

=============================== =============
Item                            Area (um2)
=============================== =============
Standard cells                  8,048
Scan flip-flop swap (12,795)    933
Taps (estimate)                 110
Macros                          2,842
Core at 54%                     22,100
=============================== =============

The height was rounded to 0.27 um and the width to 0.054 um, which gives a
core of 182.25 um by 121.5 um and a die of 186.57 um by 125.82 um, with a
2.16 um margin. This outline is frozen. The layout settings give the die
directly, and it no longer follows the netlist, so a later change of the cell
area moves the utilization and never the die, the pins, the strap phases or
the feed points. The floorplan check holds the die and core to these figures
and reports the starting utilization (54.0% at the freeze).

The eight temporary banks stand flush with the south edge in four pairs,
lane 0's two pairs to the west and lane 1's to the east. Their pins are on
one side, so the left bank of each pair is mirrored and both face a channel of
about 17.3 um (at least 15 um) that holds the collector logic. The pairs stand
back to back, 56 nm apart. The staging memory is placed at the north edge,
west of the middle, beside the texture pins. The program store sits east of
the middle, beside the scheduler. Both stand 10.8 um (40 rows) below the core
edge. The texture request wires run from the request queue, east of the
staging memory, to pins over it and west of it, and this channel carries
them. With the memories at the core edge, as up to release 2.0, the wires
passed through the 2.16 um margin and over the staging memory on M6, where
global routing overflowed. The rows stop 1.08 um short of every macro, and
every cell lies within 25 um of a tap.

================== ======================================================
Edge               Pins
================== ======================================================
North              ``tex_req_*`` west of ``clk``, ``tex_rsp_*`` east of it
West               ``attr_*`` on the southern part, ``ring_*`` above
East               ``exp_*``
South              ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
================== ======================================================

Signals route on M1 to M7, and the clock tree on M5 to M7. Global routing
leaves a reserve of each signal layer to detailed routing, 25% on the layers
that reach cell pins. M6 carries no cell pins and keeps 10%. M2 keeps 20%,
because the bank channels and the staging memory's pin edge need more of its
tracks. In release 2.0 the first global route ended 118 tracks over the
reserve. A channel of 5.4 um above the north memories, as at four lanes, and
the stacks of four rows (Power grid) left 22 tracks, 16 of them on M6 over the
scalar unit south of the north memories and 5 on M2. The 10% reserve on M6
left 2, and with 20% on M2 as well the first global route ended with none.
That channel, though, holds no M8 strap of VSS, whose straps run every
10.8 um at 6.0 um and 114.0 um, and the grid generator filled it over the
memories with straps of its own off the mesh tracks, where the array's M8
mesh would short them. Channels of 6.48 and 8.64 um drew such straps too. A
channel of one mesh pitch, 10.8 um, holds a strap of each net and draws none.
Its first global route ends three tracks over the reserve on two edges over
the scalar unit (M6 with a capacity of 7 tracks and 9 used, M4 with 18 and
19), which detailed routing takes within the layers' real capacity.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 straps (pairs of 0.12 um at a 5.4 um pitch
over the core and 1.2 um over the memories, whose supply pins are on M4) and a
mesh of 1.92 um straps on M8 and M9 at a 10.8 um pitch. M8 and M9 are thin
(0.4 ohm a square), and a stacked via from M5 to M8 can have at most eight
rows of cuts, because its M6 landing may be at most 640 nm tall, which is why
the mesh is dense. Every stack is built with four rows. Over the banks M6 is
the only horizontal signal layer, and stacks of eight rows took about a third
of its tracks there. The block's supply pins are the M9 straps. The shader
array's grid lands on those straps at one bump of each rail every 43.2 um,
each bump on a crossing of its own net's M8 and M9 straps, the two rails
staggered by half that pitch, so there are 15 VDD and 12 VSS feed points. The
static drop must stay within 3% of each rail, with 2 mW for each two-port
memory and 1.5 mW for the program store added. The 3% is the slice's own
share, measured from those feed points.

Spare cells
~~~~~~~~~~~

Every base layout carries spare cells, so that a late change can be made in
the metal layers alone. They stand in islands of 19 RVT cells, side by side in
one row:

=============== ===== =========================================================
Cell            Count Inputs
=============== ===== =========================================================
INVx2           2     Tied high
INVx4           2     Tied high
BUFx2           1     Tied high
BUFx4           1     Tied high
NAND2x1         2     Tied high
NOR2x1          2     Tied low
AOI22x1         1     Tied low
OAI22x1         1     Tied low
AO22x1          1     Tied low
XOR2x1          1     Tied high
HB1xp67         1     Tied high
HB4xp67         1     Tied high
SDFHx1          1     Data tied low, scan enable on ``scan_en``, clock from
                      the port of its domain, scan input from its chain
TIEHIx1         1     Drives the island's high tie net
TIELOx1         1     Drives the island's low tie net
=============== ===== =========================================================

The islands stand on a regular grid of 6 by 4 over the core, each at the
middle of its grid cell, with one more beside the ring node and one at the
middle of each lane. The middle of the ring node and of each lane is taken
from their cells after the first global placement. The two-lane slice has 27
islands, 513 cells, about 1.1% of the standard cells at placement.

``flow/spares.tcl`` inserts the islands after the first global placement, each
in the free stretch of a row nearest its point. They stay locked through the
timing-driven placement and are then legalized with the rest. The gates and
the tie nets are dont_touch, so that repair neither resizes nor removes them.
The flip-flop is left free, because the tree builder must drive its clock pin.
Each spare flip-flop is clocked from its domain's port before the clock tree
is built (the ring node's island on ``ring_clk``, the others on ``clk``), so
the tree is built with it, and a change that uses it later moves only its data
and output wiring. The scan stitching then puts it in a chain of its clock by
location.

The floorplan check measures the spares on the placed layout and fails when
one of these rules is broken:

=================== ============================================================
Check               Rule
=================== ============================================================
spare share         Spare cells are 0.8% to 1.5% of the standard cells
spare islands       No logic cell is farther than 30 um from a complete island
                    (19.2 um at most on the two-lane placement), and an
                    island lies within 10 um of the middle of the ring node
                    and of each lane
=================== ============================================================

Its self-test takes the spares out of the placed layout and expects both
checks to fail.

Clocking
--------

The clock tree of ``clk`` starts at the north pin, is built in LVT buffers and
routed on M5 and above. The memories' clock pins are hung on the register tree
rather than on a tree of their own, so that they arrive with the registers. The
insertion delay must stay within 350 ps at SS, to balance with the neighbouring
slices and the texture unit, and the skew within 80 ps. The farthest sink is
about 210 um of wire from the pin, which a tree of five or six LVT buffer
levels covers in about 250 ps at SS. The own clock-tree script measures both
figures over every register and memory clock pin.

The buffers that drive registers are RVT, which costs a few ps of
insertion delay and saves most of the tree's leakage, and the rest of the
tree is LVT. Input port captures later than 4 ps before the mean arrival
get a leaf buffer of their own, fed one level above their leaf, so that they
arrive with the balanced sinks, and the port hold that this leaves is padded
with RVT delay cells in front of the captures. Up to release 2.0 they were fed
two levels up, about 20 ps before the mean arrival at FF, without padding;
with the spare cells and the north channel of release 2.1 that put the skew
over all sinks at 96 ps.

Timing repair may use SLVT cells, which must stay within 25% of all cells.
The layout bars them outside the repair after routing (the flow's eco stage)
and repairs setup on the failing paths alone. Hold is repaired with an 8 ps margin at SS and FF, and 16 ps on
the port paths.

Four-lane slice
---------------

``shader_slice_x4`` is the slice at four lanes, for a product grade that needs
twice the vector rate. Its top has exactly the ports, clocks, resets, modes and
port budgets of ``shader_slice`` and instantiates it with ``LANES = 4``, so its
flat instance names begin with ``u_slice``. It is a macro of its own, with its
name in the LEF, GDS, Liberty and netlist. A slot lasts four cycles, and the
dependent issue distance seen at the ports falls from 8 to 7 cycles. A
16-instruction program exports a quad every 16 cycles.

Everything above holds at four lanes except where this section says otherwise.
The two-lane slice builds from the same RTL, and its synthesized netlist is
unchanged by the four-lane logic (the run table records the comparison).

Issue order at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~

At four lanes the vector class takes turns. The search starts after the wave
that issued the last vector instruction, and the first ready wave issues.
Scalar instructions still issue oldest first. Oldest first lets the older waves
reach their phase boundaries together, and their FETCHes then hold all 16 quad
slots for about 80 cycles while the younger waves wait with a FETCH at their
head, which cost the workload about 37 issue cycles (9 slots) in 450 quads.
With turns, each wave keeps a share of the slots, its texture latency hides
behind the other waves, and the FETCHes no longer come in bursts.

A FETCH or EXPORT that would be the third of its kind in consecutive slots is
kept back while another wave can issue a vector instruction. Both rows of its
queue would still be occupied when it reaches the collector, and the queue
would hold the pipe for a cycle (see Output queues at four lanes). The run is
taken from the issue register, a cycle after the grant, so that the rule adds
no logic to the issue path, and an idle cycle of the lanes ends it. With no
other wave ready the instruction issues and takes the hold.

Output queues at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At four lanes one row drains in five cycles, one more than a slot, so a single
row would hold the pipe whenever an EXPORT or FETCH followed another of its kind
one slot later (16.72 cycles a quad on the workload). Each queue therefore has
two rows at four lanes, and keeps one at two lanes.

The lanes fill the rows alternately, one EXPORT or FETCH a row, and the output
register takes the quads of the older row in quad order before those of the
other row, so the order of the port is that of the one-row queue. A row is
occupied from its instruction's first pixel until its last quad moves into the
output register. The queue registers a hold when both rows are occupied and the
first pixel of another instruction of its kind is in the collector or the pixel
register. As with one row, the instruction whose first pixel is already past the
collector was let through while a row was free, and the next of its kind comes
at least one slot later.

The queue depth follows from the hold point. The hold is registered, so a
first pixel that is in the collector when the hold is computed moves into the
pixel register and waits there, and the queue writes nothing while its own
copy of ``pipe_hold`` is high. An instruction caught at the hold point adds no
quad. Every instruction past the hold point has taken a row, because its row is
marked at the edge that writes its first pixel and the next first pixel reaches
the collector at least three cycles later. A third instruction is let through
only after a row has moved into the output register, so at most two
instructions are past the hold point with quads still queued:

=================================================== ========= ==========
Figure                                              Two lanes Four lanes
=================================================== ========= ==========
Slot (cycles)                                       8         4
Quads a lane forms from one instruction             2         1
Instructions past the hold point, at most           1         2
Rows                                                1         2
Quads stored, rows and output register              5         9
=================================================== ========= ==========

With the port ready, the four quads of a row leave one a cycle. An EXPORT or
FETCH in the slot after another of its kind takes the second row without a
hold. A third one in the next slot reaches the collector while the first
row's last quad is being offered, and the queue sees that quad leave one
cycle late, through its registered copy of the ready port, so it holds for one
cycle. A run of EXPORTs or FETCHes in every slot therefore moves 8 quads in 9
cycles, and runs of two pass without a hold. A core reset empties both rows and
the output register, and the first instruction after it takes row 0.

Bank write ports at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At four lanes each lane writes every pixel into one bank of its pair, so an
FMA-class instruction whose destination has ``t[1]`` = 0 fills the even bank's
write port for its whole slot. At two lanes a lane spreads its pixels over two
pairs and uses each write port half the time. The full rate at four lanes
therefore needs a destination rule beside the operand placement rule. For each
bank, over one wave of a 16-instruction program (64 cycles):

``4 x (FMA-class results written to the bank) + 4 x (FETCHes) + 4 x (attribute groups) <= 64``

Each FETCH and each attribute group writes both banks of every pair once a
pixel. A program that breaks the rule runs slower, and never deadlocks, because
the drain and the attribute loader wait only while FMA write-backs keep
issuing. The throughput workload keeps the rule.

Texture latency at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ports and the staging memory are those of the two-lane slice, so 16 quad
slots stay in flight at most, while FETCHes issue twice as often. The slice
therefore hides less texture latency at four lanes, and beyond it the quad
slots limit the rate. Latency hidden at the full rate gives the figures, and
the interface document states them as a condition on the texture unit.

The bound holds only if T, the drain from the last texel to the free quad
slot, stays short. At four lanes one FMA-class result fills one bank of every
pair for a whole slot, so a run of results to one bank parity can keep every
pair from draining for tens of cycles. The drain therefore takes the texels of
the oldest FETCH first. Each quad slot counts the FETCHes reserved after its
own, up to three, which orders them exactly because at most four FETCHes hold
quad slots. Of the texels whose pair has room, the drain picks among those of
the oldest FETCH that has one, starting after its last pick, and takes a
younger FETCH's texel only when no older one has room, so it never waits.
After a write-back run the quad slots then free in the order in which they
were reserved. At two lanes a result spreads over two pairs, and the drain
keeps its rotating pick.

Throughput at four lanes
~~~~~~~~~~~~~~~~~~~~~~~~

In steady state the lanes take a vector instruction every slot of 4 cycles,
so a 16-instruction program exports a quad every 16 cycles exactly when no
slot is lost. The bench measures the workload over the exports of quads 32
to 480 (448 quads), and the cycles in that window are 4 for each vector
instruction issued in it plus the lost cycles. The figure is therefore
16 + (4 (I - 1792) + lost) / 448, where I is the number of vector instructions
issued in the window. I differs from 112 programs of 16 instructions by how
far ahead of their exports the waves in flight stand at the two edges of the
window, which the texture latency moves, and each instruction of difference
is worth 0.009 cycles a quad.

An issue monitor, bound into the four-lane bench by the project's own check,
counts the cycles in the window in which the lanes do not move on while a
wave holds a vector instruction at its head, ready or not, and fails the
workload on any. Over texture-latency seeds 1 to 32 no cycle is lost, and the
figure reads 15.81 to 16.04 (mean 15.93), 15.81 on seed 1, the seed that
sign-off reads. The spread is that of I alone, from -21 to +5 instructions.
Held-out seeds 33 to 48 lose no cycle either and read 15.87 to 16.07. Six of
seeds 1 to 32 and two of the held-out seeds read above 16.00 with no lost
cycle, so the goal of 16 cycles a quad is met by the rate, and the bench's
figure on a single seed may read up to about 0.1 either side of it. The table
of every seed and the run that made it are in the run table (four-lane
workload over texture-latency seeds, at commit 2aa5cb6).

Size of the four-lane slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis of the four-lane slice with release 1.1's settings (inferred clock
gates of 8 to 64 bits, the instantiated gates kept, test enables on
``scan_en`` in the layout) counted 55,812 cells at the RTL freeze (commit
9d66c35), the ten memories among them, and 9,040 um2 of standard cells less
the macros. The drain order and issue rule that stop lost issue cycles
(commit 2aa5cb6, see Texture latency at four lanes) bring it to 55,413 cells
and 8,931 um2, because synthesis optimizes across the units and the new logic
adds only 36 registers. The sign-off command counts the cells without the
memories. The plan counted about 54,000 cells and 8,700 um2, and the estimate
for four lanes is 50,000 cells. The limit on cells is the two-lane slice's
100,000. The second queue rows add about 2,150 flip-flops.

=================================== =========== ===========
Unit                                At freeze   At 2aa5cb6
=================================== =========== ===========
Lanes (collectors and FMAs), four   25,666      25,112
texture_unit                        10,528      10,431
wave_scheduler                      3,850       3,967
attribute_loader                    3,809       3,818
color_exporter and queue            3,749       3,763
scalar_alu and scalar registers     3,407       3,377
Configuration, ring and transfer    1,169       1,167
Top-level glue and port inverters   3,634       3,778
Total                               55,812      55,413
=================================== =========== ===========

Synthesis infers 303 clock gates over 13,602 register bits beside the 20
instantiated ones. The smallest enable set at four lanes is 16 bits, so no
gated clock drives ten registers or fewer.

Floorplan of the four-lane slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros follow the data flow of the two-lane slice, with one bank pair a
lane. Banks 2l and 2l+1 of lane l stand flush with the south edge and face a
channel of 17.2 um to 17.3 um, and the four pairs fill x = 30.16 um to
166.14 um up to y = 35.76 um. The staging memory sits at the north edge west
of the middle (x = 69.79 um to 78.15 um), facing the texture pins, and the
program store east of the middle (x = 118.13 um to 134.85 um), both 5.4 um
(20 rows) below the core edge. The pins keep the groups and edges of the
two-lane slice. The texture request wires run from the request queue, east of
the staging memory, to pins over it and west of it, and the channel above the
north memories carries them. With the memories at the core edge, as in the
record run at cb85ce5, those wires passed through the 2.16 um margin and over
the staging memory on M6, and global routing overflowed there by 85 tracks.

No region constraint holds the logic, so the placer arranges the units around
the macros and pins. The layout of the record run at 10cf5a1 places them as
follows (``flow/unit_report.py`` on its final DEF). A unit counts the placed
cells that carry its name. The 9,936 buffers that the layout adds and the
3,737 cells of top-level logic are left out. The box holds the middle 80% of
a unit's cells on each axis, and the middle of the die is at x = 98.1 um.

====================== ====== ============== =============== ==============
Unit                   Cells  Centroid (um)  Box x (um)      Box y (um)
====================== ====== ============== =============== ==============
wave_scheduler         3,973  41.4, 90.3     6.9 to 91.6     71.3 to 111.0
scalar_alu             3,440  38.5, 99.9     23.5 to 54.2    79.1 to 123.4
texture_unit           10,733 75.7, 65.2     13.4 to 143.6   22.4 to 119.9
attribute_loader       3,818  66.1, 27.0     16.9 to 118.5   10.8 to 42.1
color_exporter         3,755  174.8, 83.3    160.9 to 189.1  62.4 to 104.0
Ring and configuration 1,169  46.7, 106.8    3.8 to 111.2    93.7 to 117.7
Lane 0                 6,315  57.4, 55.9     42.7 to 72.7    32.4 to 74.0
Lane 1                 6,252  102.8, 66.7    86.3 to 120.7   46.7 to 84.8
Lane 2                 6,200  139.6, 59.5    121.3 to 154.2  42.4 to 79.9
Lane 3                 6,264  167.0, 36.2    143.4 to 185.3  18.1 to 51.8
====================== ====== ============== =============== ==============

The lanes stand in order over their bank pairs, each 10 um to 25 um east of
the middle of its pair. Most of the logic of each lane's bank wrappers
(``g_bank``, about 300 cells a lane, 235 to 266 of them below the top of the
banks) lies in its channel, but part of lane 3's lies in lane 2's (its box
reaches west to x = 115.7 um). The collectors lie just north of the banks,
except that 392 cells of lane 0's collector and 723 of lane 3's (of about
2,250 each) lie in their channels. The multiply-adds of lanes 0 to 2 lie north
of their collectors, and lane 3's lies east of the bank row at the east edge
(x = 170 um to 187 um, 1,744 of its 3,581 cells below the top of the banks),
south of the exporter.

The scheduler and the scalar unit sit north-west of the middle, among the
ring and configuration logic, where the plan drew them in the middle above
lanes 1 and 2. Region constraints that held them there were tried on the
trial placement and cost setup, because they act as fences and keep repair
buffers out. A box for the scheduler gave -120 ps and a column for each lane
-460 ps, where the placement without them kept +31.8 ps (run record
"Four-lane slice, first full pass", Trial placement).

Parts of the texture unit and the attribute loader lie among the bank pairs,
below the top of the banks:

================ ====== ============== ============ =================
Unit             Cells  Below the top  In channels  West of the banks
================ ====== ============== ============ =================
texture_unit     10,733 2,082          1,798        284
attribute_loader 3,818  2,862          1,907        955
================ ====== ============== ============ =================

In the channels lie the write queues that each of the two units keeps for
every bank (``queue_data``, two 64-bit entries a bank), most of each in the
channel of its own bank's pair. 1,082 of the texture unit's 1,231 queue cells
and 934 of the loader's 1,024 lie below the top of the banks. West of bank 0,
beside the attribute pins, lie the loader's beat buffer (``entry_data``, 251
of 256 cells) and port register (``port_data``, 90 of 128), with part of the
loader's logic.

The outline is a 3:2 core with its long edges north and south, sized at 54%
utilization of the measured cells (cells with the scan swap, taps and macros),
as the two-lane slice was, and rounded to 0.27 um in height and 0.054 um in
width with a 2.16 um margin:

=============================== =============
Item                            Area (um2)
=============================== =============
Standard cells                  9,040
Scan flip-flop swap (17,052)    1,243
Taps (estimate)                 116
Macros                          2,842
Core at 54%                     24,522
=============================== =============

The height was rounded to 0.27 um and the width to 0.054 um, which gives a
core of 191.97 um by 127.98 um and a die of 196.29 um by 132.30 um
(25,969.17 um2), with a 2.16 um margin. The die is about 5% larger on each side
than the two-lane die, more than the plan's 3%, because the second queue rows
and the issue order at four lanes came after the plan's count. This outline was
fixed at the four-lane RTL freeze and is a setting from then on, so a later
change of the cell area moves the utilization and never the die. The floorplan
check holds the die and core to these figures and reports the starting
utilization (53.9% at the freeze).

The spare cell islands stand on a grid of 7 by 4, a column more than in the
two-lane slice, which keeps their share near 1% of the larger netlist, with
the island beside the ring node and one at the middle of each of the four
lanes.
The four-lane slice has 33 islands, 627 cells, about 1.1% of the standard
cells at placement. Chains 0 to 6 hold 32 spare flip-flops between them and
chain 7 holds one.

Power grid of the four-lane slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is that of the two-lane slice laid out again for the new outline,
except that the M8 and M9 mesh has a strap of each net every 7.2 um instead of
10.8 um. Four lanes at the full rate draw more current over much the same
area, and an estimate on the placed design put the ground drop with the
two-lane mesh at about 3.7%. Every sixth strap still takes a bump at the
43.2 um pitch of the shader array's grid, so the feed points keep the two-lane
slice's pitch. The static drop must stay within 3% of each rail.

Every stack from the M5 straps up to M8 has four rows of cuts, as in the
two-lane slice. Global routing keeps a reserve of 15% of M6 for detailed
routing, where the two-lane slice keeps 10%, and 25% of every other signal
layer, M2 included. In the four-lane congestion trials a reserve of 10% on
M6 ended without overflow but left the tightest area at 115% of what detailed
routing can fill (run record "Four-lane global routing congestion").

Clock plan of the four-lane slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree of ``clk`` reaches about 17,000 registers and 19 memory clock pins
from the north pin, a third more sinks than the two-lane slice in nearly the
same area. It is planned by level at SS, as late arrivals on the path to the
latest sink with the OCV derate, for 320 ps at the tree stage, so that routing
and the derate keep it within 350 ps. The two-lane tree went from 334.2 ps at
the tree stage to 324.5 ps routed.

================================================ ========== ========
Level                                            Two lanes  Budget
================================================ ========== ========
Pin to the trunk (driver, wire, root buffer)     76.5       70
Trunk to the clock gates                         192.5      190
Clock gate                                       19.2       20
Leaves (buffer behind the gate, wire)            46.0       40
Latest sink                                      334.2      320
================================================ ========== ========

The two-lane column is release 1.1's tree at the tree stage. Each trunk level
there took about 45 ps, so the budget holds the trunk to four or five buffers,
with BUFx12 and BUFx8 taking the extra fanout.

The skew limit of 80 ps holds over every register and memory clock pin, the
input captures clocked early on purpose among them. At four lanes it is split
into at most 55 ps over the balanced sinks and memory pins and at most 20 ps of
lead of the early captures ahead of the earliest balanced sink. The early
captures are therefore fed one level above their leaf, as in the two-lane
slice since release 2.1, and the port hold that this leaves is padded with RVT delay cells in
front of the captures. The clock tree check reports all three figures and
fails on each.

The record run at cb85ce5, whose layout is that of the first full pass,
reached 316.0 ps of insertion delay at SS after routing and 45.1 ps of skew
over all sinks and over the balanced ones, and the early captures arrived
0.5 ps after the earliest balanced sink. 269 delay cells pad 266 port
captures.

Hand-off of the four-lane slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four-lane slice keeps the pins, the pin groups and the chain rules of the
two-lane slice. In the record run at 10cf5a1, before the spare cells, its
scan chains 0 to 6 on ``clk`` held 2,420 or 2,421 flip-flops each and chain 7
on ``ring_clk`` 145, and the spare flip-flops add 32 and one. The views of
that run give these insertion delays of the port groups, in ps with the OCV
derate:

================= ========= ======== ======= ======= ======== ======= =======
Group             Clock     SS early SS mean SS late FF early FF mean FF late
================= ========= ======== ======= ======= ======== ======= =======
North texture     clk       239.8    304.1   332.5   136.8    170.1   185.5
West attributes   clk       247.3    295.1   300.0   142.9    169.5   172.5
East export       clk       245.9    296.4   315.5   141.9    169.5   180.3
Ring              ring_clk  122.7    144.2   145.3   68.4     79.5    80.2
================= ========= ======== ======= ======= ======== ======= =======

The copies go on the grid of 43.2 um multiples at 259.2 um in x and 172.8 um
in y. A column channel must hold the east and west pin groups of its
neighbours, the export buses of the other three copies of a column on their
way to the array's edge, a ring hop, the scan links, the resets and the
shielded clocks, 1,420 wires or 44.21 um at half of the tracks of M3, M5 and
M7. The smallest pitch that holds the die, 216.0 um, leaves 19.71 um, and
259.2 um leaves 62.91 um. A row channel needs 13.14 um and 172.8 um leaves
40.50 um. The integration notes derive both channels, and the views check
places and times the 32 copies at the recommended pitch and at the smallest
one and fails on a channel narrower than its count. The supply mesh of the
four-lane slice has a strap of each net every 7.2 um on M8 and M9, so the
array's mesh over a copy must follow that pitch.


ECO 1, the single-register ring stage
-------------------------------------

Release 2.1 brings the ring to one register a slice with a metal-only change
on each level's routed base database, ECO 1. The base RTL and the layout
scripts stay as they are, so make still rebuilds each base, and the bases stay
signed off. Release 4.2 lays the bases out again with the core-reset port
repair, and ECO 1's scripts apply it to the new bases; at four lanes they keep
two abutting spares free, whose input pins face each other. The hand-off views
of both levels are written from the ECO 1 databases.

In the base ring node every ring input and output is registered, so a flit
takes two ring cycles a slice. The ring master keeps one write a slice
outstanding, which leaves the ring half full and doubles the time to load a
program. ECO 1 takes the input register out of the ring path, and
``ring_out_*`` stays registered. The RTL change is the patch ``eco/eco1/ring_node.patch``, which
make applies to a copy of the RTL (``ECO=eco1``). The patched copy is
synthesized as the reference for the equivalence of the ECO netlist. A second
patch sets the bench's ring expectations to one cycle a slice, and the bench
reports the stage latency that it measures as ``ring_stage_cycles``.

Layout change
~~~~~~~~~~~~~

The input register has 48 flip-flops (``in_valid``, ``in_hop[4:0]``,
``in_addr[8:0]``, ``in_data[31:0]`` and ``in_ack``). The kit's flip-flops have
only an inverting output and synthesis keeps register polarity, so every load
of the register receives the complement of the flip-flop's data. Each bypass
therefore needs an inverting gate, and the spare cells provide it. Four
scripts make the change on the level's routed base:

==================== ==========================================================
Script               Work
==================== ==========================================================
eco/eco1/edit.tcl    Takes the flip-flops from the ring node's middle outward.
                     For each, it takes the flip-flop's data side: its data
                     net, or, where a hold delay cell drives that net, the
                     delay cell's input net, since a delay cell drives too
                     weakly for the wire out to a spare. It takes the free
                     inverting spare nearest to that net's driver and the
                     loads (an inverter, or a NAND2, NOR2, AOI22 or OAI22
                     with its inputs joined), connects the spare's inputs to
                     the data side in place of their tie, and moves the
                     functional loads to the spare's output
eco/eco1/upper.py    Lists the base wiring of each changed net on M5 and above
                     and one V4 via of each piece of it
eco/eco1/route.tcl   Reads the edited DEF, holds every other net as special
                     wiring, and routes the changed nets on M1 to M4, to their
                     pins and to the M4 pads of those V4 vias
eco/eco1/splice.py   Replaces the changed nets in the edited DEF with their new
                     wiring and adds back their base wiring on M5 and above
==================== ==========================================================

``eco/eco1/final.tcl`` then checks the placement and wiring, extracts the
parasitics, reports timing at SS and FF and writes the netlist, and fails on
any slew, capacitance or fanout violation.

The changed nets are the data side, output and bypass nets of the 48 flip-flops
and the tie nets that the spares leave, 154 nets at two lanes and 155 at four.
They are routed in a session of their own because the router moves the wires
of neighbouring nets unless they are special wiring. A changed net keeps its
base wiring on M5 and above as it was, and the new wiring reaches it at a V4
via. Where a piece of that wiring served a load that moved to a bypass, it can
stay on its net as a stub. No cell is added, removed or moved, and masks M5 to
M9 and V4 to V8 are unchanged.

Each of the 48 flip-flops keeps its place and its place in scan chain 7. It
no longer feeds any function, but it still shifts and captures in scan, so
the chains and their order are those of the base.

The ring inputs now reach their registers through the port buffer, the
spare and the decode; where the spare takes the net ahead of a port-hold
delay cell (17 bits at two lanes, 47 at four), the new path leaves that delay
cell out, which the hold of the ring input paths at FF allows (the ECO 1
record gives the figures). The ring port budgets are unchanged, 2.5 ns of the
5.0 ns ring period on each side.

Databases and sign-off
~~~~~~~~~~~~~~~~~~~~~~

========================== ======================== ==========================
Item                       ``shader_slice``         ``shader_slice_x4``
========================== ======================== ==========================
Base database              ``build/flow``           ``build/x4/flow``
ECO 1 database             ``build/eco1/layout``    ``build/x4/eco1/layout``
ECO 1 configuration        ``shader_slice_eco1``    ``shader_slice_x4_eco1``
Changed nets               154                      155
========================== ======================== ==========================

Each ECO 1 configuration holds the base level's limits unchanged. Its
``[frozen]`` table starts from the base's final DEF and keeps the ports, pins,
pin order, outline, base layers and clock tree, and the layers M5 to M9 and
V4 to V8. Its own goals hold the cells added, removed and moved to zero and
the bench's ``ring_stage_cycles`` to exactly 1.

``make signoff`` rebuilds the level's base and its ECO 1 from a clean
checkout, runs both configurations and the own checks, and runs the ring
reset and core reset tests (each in mid-traffic, with a flit in the first
ring cycle after the reset) on the patched RTL and on the ECO's final
netlist. ``make views`` writes the GDS, LEF, Liberty models, netlist, SPEF,
SDC and insertion delays from the level's ECO 1 database under the level's
macro name (``shader_slice`` or ``shader_slice_x4``), and the scan chain file
from the base, whose chains the ECO keeps.

1 GHz grade
-----------

``shader_slice_x4_1ghz`` is the four-lane slice closed at a core clock of
1.00 ns at SS. It has the function, ports, memories, outline and pin positions
of ``shader_slice_x4``, so it takes the four-lane slice's place in the shader
array at the same pitch. Its top, in ``rtl/x4_1ghz/``, instantiates
``shader_slice`` with ``LANES = 4`` and ``GRADE_1GHZ = 1``, and its netlist,
layout and views carry only its own name. It is built from the RTL copy that
ECO 1's patches make, so its ring node is ECO 1's, with one register a slice.

The grade's structures are chosen by ``GRADE_1GHZ`` alone.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

=================================== ================= =================
Item                                Four-lane slice   1 GHz grade
=================================== ================= =================
``clk``, functional                 1.25 ns           1.00 ns
``tex_req_*``, ``tex_rsp_*``        500 ps            400 ps
``attr_*``                          560 ps            448 ps
``exp_*``                           690 ps            552 ps
Scan ports, functional              625 ps            500 ps
``ring_clk``, ring ports, shift     unchanged         unchanged
Memory power for the static drop    2.0 and 1.5 mW    2.5 and 1.875 mW
=================================== ================= =================

The texture unit, the attribute source and the render back end run on the
grade's core clock, so each budget keeps its share of the period. The ring to
core word transfer keeps its bound of 1.25 ns, since the synchronized request
reaches the core two core cycles after the data at the earliest.

Structures of the grade
~~~~~~~~~~~~~~~~~~~~~~~

None of these changes a cycle seen at the ports. The grade's bench reads 15.81
cycles a quad, a dependent issue distance of 7 and a ring stage of one cycle,
as the four-lane slice with ECO 1 does.

================================ =============================================
Unit                             Grade structure
================================ =============================================
Multiply-add, X1                 Booth-recoded multiplier with a carry-save
                                 tree; ``x1_product`` holds the sum row and
                                 ``x1_product_carry`` the carry row. The
                                 addend is aligned straight from the exponent
                                 difference and held inverted for a subtract.
Multiply-add, X2                 One carry-save level merges both rows with
                                 the addend, and one parallel-prefix carry tree
                                 gives the sum with and without the borrow.
                                 Leading-one anticipation beside the adder
                                 registers the shift count ``x2_shift``.
Multiply-add, X3                 Shift by the anticipated count, then one place
                                 more where the leading one landed short; the
                                 sticky bit is formed beside the shifter.
Multiply-add, X4                 Unchanged (round to nearest even and pack)
Texture unit                     The texels that can drain are registered a
                                 cycle ahead, so the quad-slot pick starts from
                                 registers. It picks exactly as the four-lane
                                 slice does.
Lane write-back                  The result's bank follows the multiply-add
                                 through X1 to X3 in registers of the lane,
                                 and X4 holds two copies of its decode, one for
                                 the bank's write pins and one for the grants
                                 of the texel drain and the attribute loader.
Hold copies                      ``hold_next`` is registered in 20 copies
                                 (below), each driving its own group of clock
                                 gates and registers.
Output registers of both queues  Loaded by a multiplexer enable from
                                 ``exp_ready`` and ``tex_req_ready``, never by
                                 a clock gate.
================================ =============================================

The multiply-add keeps four stages, so a dependent result is still ready 9
cycles after issue at the latest and the issue distance stays 7 at four
lanes.

================================== ======= ====================================
Hold copy                          Copies  Drives
================================== ======= ====================================
``pipe_hold`` (scheduler)          1       The scheduler's own gates and issue
``pipe_hold_slot``                 8       Each wave slot's gate and registers
``pipe_hold_scalar``               1       The scalar unit's gates
``pipe_hold_lane``                 4       Each lane's gate and collector
``pipe_hold_claim``                4       The drain and loader grants
``pipe_hold_queue``                2       The exporter and request queues
================================== ======= ====================================

Backpressure still holds every pipeline register and clock gate in the next
cycle, with no skid entry and no timing exception. Because a ready port now
ends at register inputs on the leaf clock, the stall report fails the grade if
either ready port reaches a clock gate enable.

Power feed points
~~~~~~~~~~~~~~~~~

The grade needs a bump of each rail on every third M9 strap, 21.6 um apart
(45 for VDD and 54 for VSS on one slice), where the four-lane slice takes
every sixth. The four-lane slice's points are among them, so one array grid
feeds both. The estimate behind this is in the grade's grid record in
``runs/``.

RTL freeze
~~~~~~~~~~

The grade's RTL was frozen at commit 410cc99, on a placed trial at SS with
every path met (worst +61.2 ps, no SLVT cell) and a stall report that passed
on its trial clock tree. A later change to the grade's RTL needs a reason from
a report, a review or a failing test. The core-reset repair (988cbb0) and
the core-reset port repair (f21eb97), which failing tests called for, are the
two such changes, and they apply to every level.

Four-lane slice in the two-lane outline
---------------------------------------

``shader_slice_x4_compact`` (the compact) is the four-lane slice at 800 MHz,
with its function, ports, memories and RTL, laid out in the two-lane slice's
outline so that it takes a two-lane copy's place in the shader array. Its top,
in ``rtl/x4_compact/``, instantiates ``shader_slice`` with ``LANES = 4``, and
its netlist, layout and views carry only its own name. It is built from the
RTL copy that ECO 1's patches make, so its ring node takes one register a
slice. No RTL change was made for it. The four-lane slice stays released
beside it.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The die, core margin, pin order and every pin position are the two-lane
slice's: 186.57 um by 125.82 um, a core of 182.25 um by 121.5 um, and the
pins of ``shader_slice`` on all four edges, layer and rectangle alike. The M8
and M9 straps lie on the two-lane tracks (VDD at 9.6 + 10.8k um, VSS at
6.0 + 10.8k um), and the floorplan check compares pins, die and straps with a
table taken from the two-lane slice's LEF.

The frozen four-lane netlist fills 59.0% of that core at the floorplan before
taps (8,991 um2 of cells, 1,242 um2 of scan swap and 2,842 um2 of memories),
where the slice's outline was fixed at 54%. That start is the compact's own
choice, for area, and not the slice's rule: the floorplan check holds the
compact to 60 +/- 2% at the floorplan. Nothing inserted after the floorplan
can lower it.

The unit order is the four-lane slice's: the bank row of 136 um along the
south edge with a 17.28 um channel in each pair, the staging memory at the
north edge facing the texture unit, the program store beside the scheduler,
and the two-lane channel of one mesh pitch above the north memories, which
carries the texture request wires.

Placement and grid
~~~~~~~~~~~~~~~~~~

Every output port's buffer is placed at its pin after the timing-driven
placement, and the stacks from the M5 straps to the M8 mesh have two rows of
cuts, where the other levels have four. Both come from the first global route
in the outline (``runs/x4_compact_feasibility.rst``). The compact takes a feed
point of each rail every 21.6 um on the two-lane tracks, VDD at
x = 9.6 + 21.6a um and VSS at x = 16.8 + 21.6a um on M9, which keep the
two-lane points and add one between each pair (``runs/x4_compact_grid.rst``).
At the two-lane points alone its ground drop would exceed the 3% limit.

Clock plan
~~~~~~~~~~

The four-lane tree plan holds: insertion at most 350 ps at SS, skew at most
80 ps over all sinks and 55 ps over the balanced sinks and memory pins, early
captures at most 20 ps ahead, and no SLVT cell in the tree. At a two-lane slot
the array clocks the compact's neighbours at the copy's clock arrival plus the
two-lane slice's port-group mean insertion delays, so the compact's means must
lie within 10 ps of the two-lane slice's at SS and within 6 ps at FF, group by
group. The integration notes give both levels' means (Shader slice
integration notes, Clocks at a compact slot).

The compact meets them with three changes to the four-lane tree. Every gated
net gets its leaf buffer before the tree is built, so that the tree builder
balances the gated branches with that buffer in place (the four-lane slice and
the grade now build their trees so too), and the leaf buffers of the early
input captures are RVT like the other leaves. ``runs/x4_compact_clock_tree.rst``
gives the cause and the figures. Its tree has a delay cell in front of its root
buffer (an LVT BUFx6f), which moves every sink alike and leaves its skew as
built, so that its groups arrive with the two-lane slice's
(``runs/core_reset_ports.rst``).

Size and power
~~~~~~~~~~~~~~

The cell limit stays at 100,000 and the SLVT share at 2% of the cells. Power on
the workload at TT, with its leakage, is compared with the four-lane ECO 1
layout's. ``make area-classes`` reports the standard-cell area by class, and
``make area-classes-compare`` sets it against the four-lane ECO 1 layout's.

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
The slice is built with ``LANES = 2`` (see Size), so ``P = 8``. The RTL also
builds at four lanes.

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
texels. FETCH reserves the four lowest free quad slots at issue, one for each
quad of the wave, and cannot issue without them. The slots are marked busy in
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
128 at two lanes. With F FETCHes a wave, FETCHes issue at ``F / (16 x P)`` a
cycle, and each holds four quad slots for the texture latency L plus its drain
time T. The 16 slots then suffice while ``4 x F x (L + T) / (16 x P) <= 16``,
that is ``L + T <= 64 x P / F``. The drain of one FETCH writes 32 words at up to
one texel a cycle, so T is about 20 cycles. With two FETCHes a wave the slice
hides about 236 cycles of latency at two lanes (about 108 at four). Beyond that
the rate falls, and waves wait at their phase boundaries without a deadlock.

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
last quad moves into the output register. At two lanes a slot lasts 8 cycles
and the row drains in 5, so back-to-back EXPORTs or FETCHes do not hold the
pipe while the port is ready.

``exp_ready`` and ``tex_req_ready`` enable the output register's load and the
row's pop directly, so each quad transfers exactly once. A copy of each in a
port flip-flop feeds the hold computation.

Attributes
----------

An attribute beat carries temporaries 4g to 4g+3 of one pixel of a wave. The
loader takes a free wave slot on the wave's first beat, the lowest free slot
first. The beats of one wave arrive together, ending with ``attr_last``, before
the next wave's first beat. A beat waits in a two-entry buffer until both of its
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
Because every ring input and output has its own flip-flop, a flit on
``ring_in`` in ring cycle n leaves on ``ring_out`` in cycle n+2.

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
acknowledge back.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins, each passes a
two-flop synchronizer of its own domain, and every flip-flop then resets
synchronously.

A core reset alone clears the waves, queues, quad slots, the constants and the
program start. The program store keeps its contents. While the core is in
reset, ``attr_ready``, ``tex_rsp_ready``, ``exp_valid`` and ``tex_req_valid``
are low.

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
whose transfer is in flight when both resets are asserted can then be lost. The configuration
side is reset about three ring cycles and five core cycles after the core
reset, so ``ring_clk`` must run for a core reset to complete. The core's
request synchronizer resets to 1 and its request detector to "request already
taken", so a request still high after a reset is never taken as a new word.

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

The plan estimated about 52,000 cells at four lanes. The first synthesis of the
whole slice counted 75,569 cells at four lanes and 60,077 at two. After the RTL
was completed, synthesis counted 68,788 and 58,258. The rule is to build the
lane count whose cell count is nearer 50,000, so the slice is built with two
lanes. Both counts are recorded in the run table.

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
the middle, beside the scheduler. The rows stop 1.08 um short of every macro,
and every cell lies within 25 um of a tap.

================== ======================================================
Edge               Pins
================== ======================================================
North              ``tex_req_*`` west of ``clk``, ``tex_rsp_*`` east of it
West               ``attr_*`` on the southern part, ``ring_*`` above
East               ``exp_*``
South              ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
================== ======================================================

Signals route on M1 to M7, and the clock tree on M5 to M7.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, M5 straps (pairs of 0.12 um at a 5.4 um pitch
over the core and 1.2 um over the memories, whose supply pins are on M4) and a
mesh of 1.92 um straps on M8 and M9 at a 10.8 um pitch. M8 and M9 are thin
(0.4 ohm a square), and the stacked vias from M5 to M8 are held to eight rows
so that their M6 landings stay within the 640 nm width rule, which is why the
mesh is dense. The block's supply pins are the M9 straps. The shader array's
grid lands on those straps at one bump of each rail every 43.2 um, each bump
on a crossing of its own net's M8 and M9 straps, the two rails staggered by
half that pitch, so there are 15 VDD and 12 VSS feed points. The static drop must stay within 3%
of each rail, with 2 mW for each two-port memory and 1.5 mW for the program
store added. The 3% is the slice's own share, measured from those feed points.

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
tree is LVT. Input port captures that drive no output are clocked one
buffer earlier than their leaf, up to about 20 ps before the mean arrival
at FF, to give the input paths hold without padding.

Timing repair may use SLVT cells, which must stay within 25% of all cells.
The layout bars them outside the routed ECO and repairs setup on the failing
paths alone. Hold is repaired with an 8 ps margin at SS and FF, and 16 ps on
the port paths.

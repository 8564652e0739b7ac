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

The number of lanes is the parameter ``LANES`` (4, or 2). Each lane handles one
pixel a cycle, so a vector instruction occupies the lanes for ``P = 16/LANES``
cycles.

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
instruction's multiplier, whether or not it depends on it. With m = 1 the
dependent issue distance is 7 cycles, within the limit of 9. The read of pixel
k by the next instruction is then sampled after the write of pixel k.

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
which no vector instruction issues. Among the waves that are ready, the one
launched first issues. A wave is ready when its buffer holds an instruction,
its issue distances have passed, and for FETCH four quad slots are free.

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
quad of the wave, and cannot issue without them. Each lane reads (u, v) for its
pixels and forms one 256-bit request a quad, tagged with the quad slot. The
texture unit answers each request with four texels, each tagged
``{quad slot, pixel in quad}``, in any order. A return to a quad slot that is
not outstanding is dropped.

The drain reads a returned texel from the staging memory, converts it to FP32
and writes temporaries 4g to 4g+3 of its pixel as two full words, R and G into
the bank with ``t[1]`` = 0 and B and A into the bank with ``t[1]`` = 1, at word
g. A quad slot is freed, and the wave's outstanding count lowered, when its four
texels are written.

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
past issue could overflow it, and registers the result in ``pipe_hold``, one
copy in each lane and one in the scheduler. During a hold there is no issue, no
bank read and no FMA write-back, and the slot and issue-distance counters stop.
A read sampled in the cycle before the hold is kept in a one-entry skid in the
collector. Texel returns, the drain, attribute loads and the ring keep running.

Attributes
----------

An attribute beat carries temporaries 4g to 4g+3 of one pixel of a wave. The
loader takes a free wave slot on the wave's first beat, the lowest free slot
first. The beats of one wave arrive together, ending with ``attr_last``, before
the next wave's first beat. A beat waits in a two-entry buffer until both of its
words are written. The wave is launched when its last beat is written: its PC
is set to the program start, s0 to its tag and s1 to s7 to zero. Temporaries
that no beat wrote hold undefined values.

Configuration ring
------------------

A ring flit carries valid, hop, addr, data and ack. The slice takes the flit
whose hop is zero and forwards every flit, with hop reduced by one (modulo 32)
and ack set if the slice accepted it.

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
instruction, and then clears it. Either reset clears the valid bit.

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
program start. The program store keeps its contents. The configuration side
(the core half of the word transfer and config_regs) is reset only once the ring
side has stopped accepting and its transfer is idle, so a write accepted before
a core reset completes before the reset, and no write is accepted while the
configuration side is in reset. While the core is in reset, ``attr_ready``,
``tex_rsp_ready``, ``exp_valid`` and ``tex_req_valid`` are low.

A ring reset alone clears the ring stage and the ring half of the transfer.
The address and data registers of the transfer have no reset, so a write whose
request has been raised still completes in the core. The core keeps running.

Scan and clock gating
---------------------

Full scan uses muxed scan flip-flops in eight chains: chains 0 to 6 on ``clk``
and chain 7 on ``ring_clk``. No chain ends on a synchronizer's first stage.
Every wave slot and every lane has a clock gate with its test enable tied to
``scan_en``.

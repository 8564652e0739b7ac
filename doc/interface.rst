Shader slice interface
======================

The shader slice has four neighbours. The texture unit abuts the north edge,
takes texture requests and returns texels. The attribute source on the west
edge sends the attribute beats that start each wave, and the configuration ring
enters and leaves on the same edge. The render back end takes the exported
colors on the east edge. Reset and scan enter on the south edge. The ports are
the same for every value of ``LANES``, so the four-lane slice
``shader_slice_x4`` has the ports of ``shader_slice``. The two levels differ
in rate, in the issue distance and queue holds that follow from the rate, and
in the texture latency that they hide (Two levels). The 1 GHz grade
``shader_slice_x4_1ghz`` has the ports and cycle behaviour of
``shader_slice_x4`` on a 1.00 ns core clock, with port budgets scaled to that
period (Budgets by level).

Release 2.1 hands off the ECO 1 database of each level, whose ring stage has
one register a slice where the base databases have two. The ports are the
same in both, and only the ring's timing differs (Ring timing). The grade's
ring node is ECO 1's in its RTL, so the grade has the ring timing of the ECO 1
databases.

The data ports run on ``clk`` and use valid and ready. A transfer happens at a
rising edge of ``clk`` at which valid and ready are both high. Once the slice
raises a valid output, it holds valid and the payload unchanged until the
transfer. Its ready outputs come from flip-flops, gated only by the
synchronized core reset, and do not depend on the valid inputs in the same
cycle, so you can make your valid wait for the slice's ready or your ready
wait for the slice's valid. The ring ports run on ``ring_clk`` and
carry flits, which have no ready.

Ports
-----

Every input is driven by BUFx4_ASAP7_75t_R and every output drives 10 fF. The
budget of an input is the latest time after the clock edge at which it arrives
at the pin. The budget of an output is the time that the neighbour needs before
the next edge. The earliest arrival and the neighbour's hold time are both
0 ps. The budgets in the tables below are those of the 800 MHz levels.

Budgets by level
~~~~~~~~~~~~~~~~

The texture unit, the attribute source and the render back end run on the core
clock of the level, so the grade keeps each budget's share of the period. The
ring ports, the ring clock and shift mode are the same at every level.

============================ ==================== ========================
Item                         ``shader_slice``,    ``shader_slice_x4_1ghz``
                             ``shader_slice_x4``
============================ ==================== ========================
``clk`` period               1.25 ns              1.00 ns
``tex_req_*``, ``tex_rsp_*`` 500 ps               400 ps
``attr_*``                   560 ps               448 ps
``exp_*``                    690 ps               552 ps
``ring_*``                   2.5 ns               2.5 ns
============================ ==================== ========================

North edge
~~~~~~~~~~

=============== ==== ===== ===== ====== ============================================
Port            Dir  Width Clock Budget Use
=============== ==== ===== ===== ====== ============================================
clk             in   1                  Core clock, at the middle of the edge
tex_req_valid   out  1     clk   500 ps Texture request valid
tex_req_ready   in   1     clk   500 ps Texture unit takes the request
tex_req_data    out  256   clk   500 ps Coordinates of the four pixels of a quad
tex_req_tag     out  4     clk   500 ps Quad slot
tex_req_sampler out  4     clk   500 ps Sampler index
tex_rsp_valid   in   1     clk   500 ps Texel valid
tex_rsp_ready   out  1     clk   500 ps Slice takes the texel
tex_rsp_data    in   64    clk   500 ps One RGBA FP16 texel
tex_rsp_tag     in   6     clk   500 ps Quad slot and pixel in the quad
=============== ==== ===== ===== ====== ============================================

West edge
~~~~~~~~~

=============== ==== ===== ======== ====== =========================================
Port            Dir  Width Clock    Budget Use
=============== ==== ===== ======== ====== =========================================
attr_valid      in   1     clk      560 ps Attribute beat valid
attr_ready      out  1     clk      560 ps Slice takes the beat
attr_data       in   128   clk      560 ps Four 32-bit values
attr_pixel      in   4     clk      560 ps Pixel of the wave, 0 to 15
attr_group      in   2     clk      560 ps Group g, temporaries 4g to 4g+3
attr_tag        in   16    clk      560 ps Tag of the wave
attr_last       in   1     clk      560 ps Last beat of the wave
ring_clk        in   1                     Ring clock
ring_rst_n      in   1     ring_clk 2.5 ns Ring reset, active low
ring_in_valid   in   1     ring_clk 2.5 ns Flit valid
ring_in_hop     in   5     ring_clk 2.5 ns Slices left before the target
ring_in_addr    in   9     ring_clk 2.5 ns Register address
ring_in_data    in   32    ring_clk 2.5 ns Write data
ring_in_ack     in   1     ring_clk 2.5 ns Write accepted by an earlier slice
ring_out_valid  out  1     ring_clk 2.5 ns Flit valid
ring_out_hop    out  5     ring_clk 2.5 ns Slices left before the target
ring_out_addr   out  9     ring_clk 2.5 ns Register address
ring_out_data   out  32    ring_clk 2.5 ns Write data
ring_out_ack    out  1     ring_clk 2.5 ns Write accepted by this or an earlier slice
=============== ==== ===== ======== ====== =========================================

East edge
~~~~~~~~~

=============== ==== ===== ===== ====== ============================================
Port            Dir  Width Clock Budget Use
=============== ==== ===== ===== ====== ============================================
exp_valid       out  1     clk   690 ps Export quad valid
exp_ready       in   1     clk   690 ps Render back end takes the quad
exp_data        out  256   clk   690 ps RGBA FP16 colors of the four pixels
exp_tag         out  16    clk   690 ps Tag of the wave
exp_quad        out  2     clk   690 ps Quad index q, pixels 4q to 4q+3
=============== ==== ===== ===== ====== ============================================

South edge
~~~~~~~~~~

=============== ==== ===== ============= ====== ===================================
Port            Dir  Width Clock         Budget Use
=============== ==== ===== ============= ====== ===================================
rst_n           in   1     clk                  Core reset, active low
scan_en         in   1     clk, ring_clk 5 ns   Scan shift enable
scan_in         in   8     clk, ring_clk 5 ns   Scan chain inputs
scan_out        out  8     clk, ring_clk 5 ns   Scan chain outputs
=============== ==== ===== ============= ====== ===================================

The south budgets apply in shift mode, in which both clocks run at 10 ns and
every port of the slice is timed at 5 ns in and out. Chains 0 to 6 are on
``clk`` and chain 7 on ``ring_clk``. In functional mode ``scan_en`` must be held
low. ``rst_n`` and ``ring_rst_n`` can change at any time, because each passes a
two-flop synchronizer of its own clock.

Port registers and the ready exception
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each input goes first into a flip-flop, with at most a buffer between, and
each output comes from a flip-flop; ``attr_ready``, ``tex_rsp_ready``,
``exp_valid`` and ``tex_req_valid`` pass one gate with the synchronized core
reset first. The kit's scan flip-flops have only an inverted output, so in
the layout each output port is driven by an inverter, or for those four by an
AND2 or NOR2 gate that takes the reset, and then the port buffer.
``exp_ready`` and ``tex_req_ready`` are the stated exception. Each feeds a
port flip-flop, which drives the pipeline hold, and also directly enables the
load of its output register and the pop of its queue. A ready seen only
through a flip-flop would reach the output register one cycle late, and the
register would then send a quad twice or skip one. With the direct enable, each quad transfers exactly
once.

The path from these two pins to their enables has what is left of the cycle
after the budget and the 35 ps setup uncertainty, which is about 525 ps for
``exp_ready`` and 715 ps for ``tex_req_ready`` before the setup time of the
registers, and about 413 ps and 565 ps at the 1 GHz grade. The Liberty models
therefore give these two pins a longer setup time than the other inputs.

In the ECO 1 databases the ring inputs are a second exception. Each
``ring_in_*`` bit still goes into its flip-flop, which now serves only scan,
and also through an inverting gate into the write decode, the word transfer's
capture registers and the ``ring_out_*`` registers. That path has what is left
of the 5.0 ns ring period after the 2.5 ns budget and the 150 ps uncertainty,
about 2.35 ns before the setup time of those registers. ``ring_out_*`` still
come from flip-flops. The 1 GHz grade's ring inputs reach the same registers
within the same budget, and no flip-flop takes them, because its ring node is
ECO 1's in the RTL.

Data layouts
------------

A quad q of a wave is pixels 4q to 4q+3, and pixel k of the quad (k = 0 to 3)
is pixel 4q+k. FP16 colors are packed with R in the low bits. The FP32 values
are passed as 32-bit patterns.

============================ =======================================================
Field                        Content
============================ =======================================================
tex_req_data[64k+31:64k]     u of pixel k, the FETCH's operand a
tex_req_data[64k+63:64k+32]  v of pixel k, the FETCH's operand b
tex_req_tag[3:0]             Quad slot, 0 to 15
tex_req_sampler[3:0]         imm[3:0] of the FETCH
tex_rsp_data[15:0]           R, FP16
tex_rsp_data[31:16]          G, FP16
tex_rsp_data[47:32]          B, FP16
tex_rsp_data[63:48]          A, FP16
tex_rsp_tag[5:2]             Quad slot of the request
tex_rsp_tag[1:0]             Pixel k in the quad
attr_data[31:0]              Temporary 4g of the pixel
attr_data[63:32]             Temporary 4g+1
attr_data[95:64]             Temporary 4g+2
attr_data[127:96]            Temporary 4g+3
attr_pixel[3:0]              Pixel p of the wave
attr_group[1:0]              Group g
attr_tag[15:0]               Tag of the wave
attr_last                    Set on the last beat of the wave
exp_data[64k+15:64k]         R of pixel k, from temporary 4g, FP16
exp_data[64k+31:64k+16]      G of pixel k, from temporary 4g+1, FP16
exp_data[64k+47:64k+32]      B of pixel k, from temporary 4g+2, FP16
exp_data[64k+63:64k+48]      A of pixel k, from temporary 4g+3, FP16
exp_tag[15:0]                Tag of the wave, as received on ``attr_tag``
exp_quad[1:0]                Quad index q
============================ =======================================================

A request carries neither the wave nor the quad index. The quad slot names it
until its four texels have been written into the temporaries. The drain writes
R, G, B and A of a texel, converted to FP32, into temporaries 4g to 4g+3 of its
pixel, g being the group of the FETCH.

Transfers
---------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Transfer
     - Outcome
   * - Texture request
     - Each FETCH sends four requests, one for each quad of the wave, in any
       order. The requests of different FETCHes leave in the order in which
       their FETCHes issued.
   * - Texel return
     - The texel is stored for pixel ``tex_rsp_tag[1:0]`` of the quad slot in
       ``tex_rsp_tag[5:2]`` and later written into the temporaries.
   * - Attribute beat
     - The first beat after reset, or after a beat with ``attr_last``, takes
       the lowest free wave slot. Each beat writes its four values into
       temporaries 4g to 4g+3 of pixel ``attr_pixel``. Once the last beat has
       been written, the wave is launched with its PC at the program start, s0
       holding the tag and s1 to s7 cleared. Temporaries that no beat wrote
       hold undefined values.
   * - Color export
     - Each EXPORT sends four quads, with ``exp_quad`` = 0 to 3. The quads
       carry no group, so the back end tells the EXPORTs of a wave apart by
       their order, which is given under Shared resources.

``tex_rsp_ready`` is high whenever the core is out of reset, because a FETCH
reserves its four quad slots before its requests leave. You can therefore send
texels without waiting for it.

``attr_ready`` is low while the two-entry beat buffer is full, and while no wave
is being loaded and no wave slot is free. The first beats of the next wave can
therefore enter the buffer while the current wave is still being loaded, and
wait there until a slot is free. A beat leaves the buffer once both of its
64-bit words are in the write queues of their banks, and the bank write ports
serve FMA write-back first. ``attr_ready`` can therefore stay low while waves
keep issuing FMAs to the same banks. Those waves finish or stop at a phase
boundary, so the wait ends.

Backpressure
~~~~~~~~~~~~

When ``exp_ready`` or ``tex_req_ready`` stays low until the quads already past
issue could overflow its queue, the whole vector pipeline holds from the next
cycle. A stall on one of the two ports therefore also stops the traffic on the
other. Texel returns, the drain into the temporaries, attribute loads and the
ring keep running during a hold. The pipeline can also hold with both ports
ready, when an EXPORT or FETCH closely follows another of its kind. Two levels
gives when.

Two levels
----------

The table gives what differs between the two levels at the ports. The
figures hold for a 16-instruction program that keeps the operand placement
rule and, at four lanes, the destination rule of the specification. The
texture latency that each level hides at the full rate is a condition on the
texture unit, given under Conditions on the neighbours.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``shader_slice``
     - ``shader_slice_x4``
   * - Lanes, and cycles a vector instruction holds them
     - 2, 8 cycles
     - 4, 4 cycles
   * - Export rate at the full rate
     - A quad every 32 cycles
     - A quad every 16 cycles
   * - Dependent issue distance, from a vector instruction to the next one
       of the same wave that reads its result
     - 8 cycles
     - 7 cycles
   * - EXPORT or FETCH in the slot right after another of its kind, port ready
     - The vector pipeline holds for four cycles, because the queue's
       single row leaves in quad order and quads 1 and 3 are complete only
       with the last pixel
     - No hold. A third one in the next slot holds for one cycle, so a run
       of them in every slot moves 8 quads in 9 cycles

The 1 GHz grade has the four-lane figures in cycles. At 1.00 ns its export rate
at the full rate is a quad every 16 ns, against 20 ns for ``shader_slice_x4``.

Compact slice
-------------

``shader_slice_x4_compact`` is the four-lane slice at 800 MHz in the two-lane
slice's outline. Its abstract has the outline, pins and supply straps of
``shader_slice``, so the abstract alone does not tell the two apart. The macro
name does, and every view carries it: the GDS top cell, the LEF macro, the
Liberty cell and the netlist module. At the ports the compact behaves as
``shader_slice_x4``, with four lanes, and all the four-lane figures of this
document hold for it.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Item
     - ``shader_slice``
     - ``shader_slice_x4_compact``
     - ``shader_slice_x4``
   * - Lanes
     - 2
     - 4
     - 4
   * - ``clk`` period and port budgets
     - 1.25 ns, as in Budgets by level
     - 1.25 ns, as in Budgets by level
     - 1.25 ns, as in Budgets by level
   * - Die
     - 186.57 um by 125.82 um
     - 186.57 um by 125.82 um
     - 196.29 um by 132.30 um
   * - Pin names, layers and positions
     - Its own
     - Those of ``shader_slice``
     - Its own
   * - M8 and M9 straps of each net
     - Every 10.8 um
     - Every 10.8 um, on the tracks of ``shader_slice``
     - Every 7.2 um
   * - Figures of Two levels
     - ``shader_slice`` column
     - ``shader_slice_x4`` column
     - ``shader_slice_x4`` column
   * - Texture latency hidden at the full rate
     - The two-lane figure
     - The four-lane figure
     - The four-lane figure
   * - Ring stage latency
     - 1 ring cycle (ECO 1 database)
     - 1 ring cycle (ECO 1's node in the RTL)
     - 1 ring cycle (ECO 1 database)

A neighbour built for a two-lane slot must meet the four-lane conditions
(Conditions on the neighbours) before the compact can run at the four-lane
rate. The compact also has insertion delays and feed points of its own. The
integration notes give them, with the rate that the compact reaches at the
two-lane texture latency (Shader slice integration notes, Compact slice at a
two-lane slot).

Configuration ring
------------------

The ring is a daisy chain through the slices on ``ring_clk``, and it
carries writes only. The ring master starts a flit with ``ack`` clear and
``hop`` set to the number of slices between it and the target slice.

Each valid flit that enters on ``ring_in_*`` leaves on ``ring_out_*`` after
the stage latency (Ring timing), with ``hop`` reduced by one (modulo 32) and
``addr`` and ``data`` unchanged. A flit whose ``hop`` is zero on arrival is
addressed to this slice. The slice accepts it only if its transfer into
``clk`` is idle and its configuration side is running, and then sets
``ring_out_ack``. Otherwise the flit passes with ``ack`` clear and the master
retries it. For a flit addressed to another slice, ``ring_out_ack`` equals
``ring_in_ack``.

An accepted write crosses into ``clk`` by a handshaked word transfer and is
written once into the register that its address selects.

=============== ================================================================
Address         Register
=============== ================================================================
0x000 to 0x0FF  Program store, instruction i at 2i (bits 31:0) and 2i+1
                (bits 63:32)
0x100 to 0x10F  Constants c0 to c15
0x110           Program start, bits 6:0
Others          Accepted and ignored
=============== ================================================================

You must write the even half of an instruction before its odd half. The even
half is held with its instruction address and a valid bit. The odd half writes
the 64-bit instruction into the program store only if the held half is valid
for the same instruction. Any odd half clears the valid bit, so an odd half
without a matching even half is ignored and also discards the held half. A
later even half replaces the held one. Writes to the constants or the program
start between the two halves leave the held half in place.

Ring timing
~~~~~~~~~~~

In an ECO 1 database and in the 1 GHz grade a flit spends one ring cycle in
each slice. A flit on ``ring_in_*`` in ring cycle c leaves on ``ring_out_*``
in cycle c+1. If it is a write that the slice accepts, the word transfer takes
it at the end of cycle c, at the same edge that sets ``ack`` in the forwarded
flit. In a base database the flit first passes an input register, the write
is taken at the end of cycle c+1, and the flit leaves in cycle c+2.

The latency to a slice counts ``ring_clk`` edges from the edge at which the
master's last register launches a write into the first slice to the edge at
which the target slice takes it and sets ``ack``. Slice n is the target of a
flit that leaves the master with ``hop`` = n, so n slices lie between them.
The round trip counts the edges from the edge at which the master's first
register takes a write to the edge at which it can take the same slice's next
write, m being the number of register stages in the master. Latencies are in
ring cycles.

=============================================== ============== ==============
Figure                                          ECO 1          Base
=============================================== ============== ==============
Ring registers in a slice                       1              2
Stage latency, ``ring_in_*`` to ``ring_out_*``  1              2
Latency to slice n                              n + 1          2n + 2
Round trip through 32 slices                    32 + m         64 + m
=============================================== ============== ==============

Because the master keeps at most one unacknowledged write for each slice,
each slice takes at most one write a round trip. A program of 256 words
loaded into each of 32 slices, with the master sending one flit a cycle and
no write refused, therefore takes 256 x (32 + m) ring cycles after ECO 1 and
256 x (64 + m) in a base database, plus 31 cycles of fill, because the first
write to the last slice leaves 31 cycles after the first write to the first.
The time is counted from the first write sent to the last write acknowledged.
A refused write costs its slice one more round trip.

================================ ======================== ========================
Load of 256 words, 32 slices     ECO 1                    Base
================================ ======================== ========================
m master registers               256 x (32 + m) + 31      256 x (64 + m) + 31
m = 1, ring cycles               8,479                    16,671
m = 1, time at 200 MHz           42.4 us                  83.4 us
================================ ======================== ========================

The ring clock is the same at every level, so the ECO 1 column gives the
grade's latencies and load time in ring cycles and in time.

The project's own ring load simulation (``make ring-load``, in
``tests/ring_load/``) runs 32 ring nodes with their word transfers and a
master of one register, and holds the load less the fill to these bounds.

Shared resources
----------------

The table gives the outcome wherever two requests can meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Resource
     - Requests
     - Outcome
   * - Bank write port
     - FMA write-back, texel drain, attribute load
     - FMA write-back first, then the drain, then the attribute load.
       Write-back does not wait. The drain and the loader write each bank of a
       texel or beat independently.
   * - Temporary of a FETCH
     - A texel and an FMA result of the same wave, with no phase bit between
       the FETCH and the FMA
     - The temporary holds either value. Put a phase bit ahead of any
       instruction that reads or writes a FETCH's destination.
   * - Program store port
     - Configuration write, instruction fetch
     - The configuration write takes the port and the fetch waits one cycle.
   * - Quad slot
     - Texel return to a quad slot that is not outstanding. A quad slot is
       outstanding from the FETCH that reserves it until its four texels have
       been written into the temporaries.
     - The texel is dropped.
   * - Export port
     - Quads of different waves
     - The order is free, and the quads of two waves can interleave. Within a
       wave the order is program order, then quad order. The back end sorts
       the quads by ``exp_tag``.
   * - Ring transfer
     - A write to a slice whose transfer is busy
     - Refused with ``ack`` clear. The master retries.
   * - Ring transfer
     - A write and a core reset
     - The ring side never accepts while the configuration side is in reset.
       A write accepted before the reset completes before the configuration
       side is reset.
   * - Constants
     - Constant write while waves run
     - Instructions issued after the write lands see the new value, and earlier
       ones the old value.
   * - Program start
     - Program start write while waves load
     - Waves launched after the write lands start at the new address.
   * - Program store word
     - Instruction write while waves run
     - A wave may see the old or the new word if its instruction is rewritten
       while it runs. Rewrite only instructions that no running wave will
       fetch.

Conditions on the neighbours
----------------------------

The slice relies on the following. A test that breaks one of them has no
defined outcome.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Neighbour
     - Condition
   * - Texture unit
     - Answers each request with four texels, one for each pixel in the quad,
       tagged with the request's quad slot. Texels of different requests can
       come in any order and can interleave.
   * - Texture unit
     - For the full rate, returns every texel within the latency that the
       specification gives for the level and the program (Shader slice
       specification, Latency hidden at the full rate). A longer latency
       lowers the rate without a deadlock. The cycles are those of the
       level's core clock, so the 1 GHz grade keeps the four-lane figures in
       cycles, which is less time (Shader slice integration notes, Texture
       latency at 1 GHz).
   * - Texture unit
     - Shares the core reset. No texel for a request made before a core reset
       may arrive after it, because a new wave can reserve the same quad slot.
   * - Attribute source
     - Shares the core reset. Sends all beats of one wave, with
       ``attr_last`` on the last beat, before the first beat of the next
       wave. Idle cycles may fall between the beats of a wave, but no beat of
       another wave. Sends the same ``attr_tag`` on all beats of a wave and each
       pixel and group at most once in a wave.
   * - Render back end
     - Shares the core reset. Does not rely on the order of quads between
       waves.
   * - Ring master
     - Keeps at most one unacknowledged write for each slice, so a retry cannot
       overtake a later write. Retries a write that returns with ``ack``
       clear.
   * - Chip top level
     - Holds ``scan_en`` low in functional mode.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring side. Each is
synchronized to its own clock, after which the flip-flops reset synchronously.
The table gives what each reset alone does at the ports.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port or state
     - Core reset alone
     - Ring reset alone
   * - ``attr_ready``, ``tex_rsp_ready``
     - Low from the third ``clk`` edge after ``rst_n`` falls. ``attr_ready``
       stays low after the reset until the configuration side has been
       reset, which needs ``ring_clk`` to run.
     - Unchanged
   * - ``tex_req_valid``, ``exp_valid``
     - Low from the third ``clk`` edge after ``rst_n`` falls. Requests and
       quads not yet sent are dropped.
     - Unchanged
   * - ``ring_out_*``
     - Flits pass, none is accepted
     - ``ring_out_valid`` low. Flits that enter while the ring side is in
       reset are lost, and in a base database also the flit in the input
       register.
   * - Accepted ring write
     - Completes before the configuration side is reset
     - Completes in the core if its request was raised before the reset
   * - Waves, queues, quad slots
     - Cleared
     - Kept
   * - Constants, program start
     - Cleared
     - Kept
   * - Held even half
     - Cleared
     - Cleared
   * - Program store
     - Kept
     - Kept

A core reset resets the configuration side (the core half of the word transfer
and the configuration registers) only after the ring side has stopped
accepting and finished its transfer. A core reset shorter than this handshake
is latched, so the configuration side is still reset. A request that is still
high after the reset is not taken as a new write, so no write is repeated or
merged with another. After a core reset you must write the constants and the
program start again. The program store keeps its contents.

A ring reset leaves the core running. The address and data of the word transfer
have no reset, so a write whose request has been raised still lands.

Latencies and depths
--------------------

These figures are fixed with the RTL. The table says where each is given.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Given in
   * - Ring stage latency, ``ring_in_*`` to ``ring_out_*``
     - Ring timing, above
   * - Accepted ring write to the register written in ``clk``
     - Shader slice specification, Configuration ring
   * - Texture request queue depth
     - Shader slice specification, Export path and backpressure (two lanes)
       and Output queues at four lanes
   * - Export queue depth
     - Shader slice specification, Export path and backpressure (two lanes)
       and Output queues at four lanes
   * - Shortest low time of ``rst_n`` and ``ring_rst_n``
     - Shader slice specification, Resets
   * - ``rst_n`` rising to ``attr_ready`` and ``tex_rsp_ready`` high
     - Shader slice specification, Resets
   * - Core reset to the ring side accepting again
     - Shader slice specification, Resets
   * - ``ring_rst_n`` rising to the first flit forwarded and accepted
     - Shader slice specification, Resets

Clocks and hand-off
-------------------

``clk`` enters at the middle of the north edge, beside the texture unit, and
``ring_clk`` on the west edge. The two clocks are asynchronous. The core clock
tree is built to reach all registers within 350 ps at SS, with at most 80 ps of
skew, to balance with the neighbouring slices and the texture unit. The same
limits hold at the 1 GHz grade.

The insertion delay of the registers behind each port group, as the views of
the ECO 1 databases of release 2.1 give it (the release run at 3e4255c), is
listed below. Each corner is measured in a session of its own. Early is the
earliest early arrival, Mean and Late are the mean and the latest late
arrival, all with the 5% OCV derate, in ps. The ring group still counts the 48
input flops that ECO 1 bypasses, which are clocked as before.

================= ========= ======== ======= ======= ======== ======= =======
Two lanes         Clock     SS early SS mean SS late FF early FF mean FF late
================= ========= ======== ======= ======= ======== ======= =======
North texture     clk       244.1    296.8   312.9   139.3    168.8   179.0
West attributes   clk       242.9    296.3   301.4   137.6    167.2   171.3
East export       clk       249.1    294.1   312.7   140.7    165.8   176.1
Ring              ring_clk  113.4    136.2   137.6   63.7     75.9    76.8
================= ========= ======== ======= ======= ======== ======= =======

================= ========= ======== ======= ======= ======== ======= =======
Four lanes        Clock     SS early SS mean SS late FF early FF mean FF late
================= ========= ======== ======= ======= ======== ======= =======
North texture     clk       258.4    317.0   339.7   143.7    178.7   190.6
West attributes   clk       257.6    305.7   317.1   146.6    173.0   179.8
East export       clk       259.0    307.4   329.5   146.6    172.8   186.4
Ring              ring_clk  118.7    143.5   146.0   66.1     79.8     81.7
================= ========= ======== ======= ======= ======== ======= =======

``make views`` writes these figures for the level's ECO 1 layout into
``build/views/shader_slice_insertion_ss.rpt`` and ``_ff.rpt``, and ``make
views TOP=shader_slice_x4`` into ``build/x4/views/shader_slice_x4_insertion_ss.rpt``
and ``_ff.rpt``. The grade's views, written by ``make views
TOP=shader_slice_x4_1ghz`` into ``build/x4_1ghz/views``, carry its own
figures, which the integration notes list (Shader slice integration notes,
1 GHz grade). The integration notes also say how the array's tree balances to
them.

The static IR drop of the slice is held within 3% of each rail, measured from the
points at which the shader array's grid lands on the slice's M9 straps. The
drop of the array's grid above those points is in the array's budget.

Each level has its own views, written from its ECO 1 database, with its own
macro name (``shader_slice`` or ``shader_slice_x4``) in the LEF, GDS, Liberty
and netlist. The grade's views are written from its own layout under the
macro name ``shader_slice_x4_1ghz``.

============== =================================================================
View           Content
============== =================================================================
GDS            Layout of the macro
LEF            Abstract with outline, pins, obstructions and the supply pins on
               the M9 straps, from which the 32 copies are placed
Liberty        Port timing models at SS and FF
Netlist        Scan-inserted netlist with the order of the eight chains
Clock latency  Insertion delay of each clock to the port registers of each port
               group, at SS and FF
============== =================================================================

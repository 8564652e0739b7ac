Core-reset port repair
======================

``rst_n`` reaches the core through two flip-flops, and the port registers
reset synchronously on the result. In the first cycle of the synchronized
reset, the one that ends at the third ``clk`` edge after ``rst_n`` falls (E2),
``attr_ready``, ``tex_rsp_ready``, ``exp_valid`` and ``tex_req_valid`` still
held their values from before the reset. A neighbour that shares ``rst_n``
and leaves reset at the first edge that samples it high drives in that cycle
after a one-cycle pulse, so a handshake completed at E2 while the core was in
reset: a one-beat wave offered by the attribute source was taken and never
ran, and a waiting quad and texture request of a dropped wave were handed
over. Release 4.1 documented the loss and asked the attribute source to see
``attr_ready`` low first.

Repair and test
---------------

The top forces each of the four handshake outputs low while ``core_reset``
is asserted (f21eb97). Every register that records a transfer is in its
reset branch in that cycle, so the slice's own view of the ports is
unchanged.

``make core-reset-ports`` (``tests/core_reset_ports/``, a bench of its own)
loads three programs through the ring and pulses ``rst_n`` across one or two
``clk`` edges, three times each, at ``ring_clk`` 2, 4 and 16 times slower than
``clk``. The neighbours leave reset at the first edge that samples ``rst_n``
high and drive right after it. At each edge that ends a cycle of the
synchronized reset, all four handshake outputs must be low. In the attribute
case, program 40 and c3 = 0x12345678 are put in use first, and the one-beat
wave offered as the source leaves reset must wait and then run at program
start 0 with zero constants. In the output case, one to three waves of
EXPORT g0, FETCH g1, EXPORT g1 are sent with both readies low until a quad
waits on the export port and a request on the texture request port; after the
reset, with both readies high, no transfer may follow for 400 cycles.

================================ ============== ===============
Level                            Self-test copy Repaired RTL
                                 (gate taken
                                 out)
================================ ============== ===============
Two lanes                        36 of 36 fail  36 of 36 pass
Two lanes, ECO 1 copy            36 of 36 fail  36 of 36 pass
Four lanes                       36 of 36 fail  36 of 36 pass
Four lanes, ECO 1 copy           36 of 36 fail  36 of 36 pass
1 GHz grade, at 1.00 ns          36 of 36 fail  36 of 36 pass
Compact                          36 of 36 fail  36 of 36 pass
================================ ============== ===============

On the copy without the gate every case has a port open at E2, all nine
one-cycle attribute cases take the beat at E2 and lose the wave (no texture
request in 2,000 cycles), and all nine one-cycle output cases hand over the
waiting quad and request after the reset. After a two-cycle pulse the
neighbours leave reset at E2, one edge later, so only the open ports show.
The self-test applies ``unmended.patch`` and passes only if the test then
fails for those reasons alone. The test first ran in Verilator (f21eb97) and
now runs in the simulator through ``tools/sim_bench.sh`` (68f5dc1), with the
same counts.

The core-reset wave test now also checks ``attr_ready`` low from E2 (it
checked from E3), and passes 75 of 75 at every level.

Layouts
-------

Every level was laid out again from synthesis. The new placements gave new
clock trees, and three of the four failed the project's clock tree check or
the compact's views windows at first:

=============== ======================================================= ==================================================
Level           First run on the repaired RTL                            Cause and change (a541c51, 276370c, grade below)
=============== ======================================================= ==================================================
Two lanes       insertion 353.7 ps (target 350) with the RVT BUFx2 at   the root delay cell taken out: 327.6 ps, means
                the root; port-group means 40 to 46 ps after the        291.0, 292.5, 292.2 ps at SS
                compact's at SS
Compact         tree 33 ps earlier than release 4.1's                   an LVT BUFx6f at the root (an RVT BUFx2 gave 27 ps
                                                                        at SS and overshot): +4.9, +4.5, -1.5 ps at SS and
                                                                        +3.9, +1.3, +1.2 ps at FF from the two-lane means
Four lanes      insertion 364.9 ps: the builder drove 170 gates'        gated nets buffered before the tree, as in the
                registers directly and the buffer added below each      compact: insertion 321.7 ps, balanced skew 44.5 ps
                gate made all 3,196 sinks over 345 ps one buffer late
Four lanes,     three M2 shorts at spare island 7, where two spares'    both spares kept free: routed with no violation
ECO 1           A pins face each other 36 nm apart
1 GHz grade     balanced skew 71.5 ps (limit 55): memory buffers fed    see below
                two levels above the leaf sat on the trunk
=============== ======================================================= ==================================================

The grade took three more runs. With its memory clock buffers fed one level
above the leaf by a BUFx12f, the banks and the loader's gated queue registers
came last together (balanced skew 55.9 ps). With the gated nets buffered
before the tree and the memories fed two levels up, the registers lay within
50.6 ps but the banks came 34 to 50 ps before them (84.5 ps). With the gated
nets buffered first and the memories one level up (BUFx12), insertion is
312.4 ps and the balanced skew 47.9 ps (1297865).

Sign-off
--------

``make signoff TOP=... SIGNOFF_ARGS=--record`` ran one level at a time on
the layouts of 1297865, with the records committed beside this file. Every
make ended with status 0:

- ``SIGNOFF PASS shader_slice: 28 passed`` and ``SIGNOFF PASS
  shader_slice_eco1: 29 passed`` (09:17 UTC, 53 minutes)
- ``SIGNOFF PASS shader_slice_x4_compact: 28 passed`` (09:47), views check 41
  of 41
- ``SIGNOFF PASS shader_slice_x4: 28 passed`` and ``SIGNOFF PASS
  shader_slice_x4_eco1: 29 passed`` (10:50)
- ``SIGNOFF PASS shader_slice_x4_1ghz: 28 passed`` (11:25)

================== ======== ============ ============== =========== ==========
Configuration      Setup SS Hold SS, FF  Power, leakage Mutants     First GRT
                   (ps)     (ps)         (mW)                       (tracks)
================== ======== ============ ============== =========== ==========
Two lanes          +50.8    +30.3, +9.8  69.90, 1.3097  30/30 20/20 1
Two lanes, ECO 1   +50.7    +30.3, +9.8  69.91, 1.3097  29/30 20/20 1
Four lanes         +76.2    +27.6, +9.3  75.27, 1.3115  29/30 19/20 1
Four lanes, ECO 1  +76.2    +27.6, +9.3  75.28, 1.3115  29/30 19/20 1
1 GHz grade        +70.7    +29.8, +10.4 95.39, 1.3261  27/30 17/20 4
Compact            +77.8    +31.3, +10.4 75.29, 1.3155  29/30 19/20 1
================== ======== ============ ============== =========== ==========

The own clock tree check: two lanes 327.6 ps insertion and 70.2 ps skew;
four lanes 321.7 and 44.5 balanced; grade 312.4 and 47.9; compact 311.9 and
33.9. The grade's and the compact's first global routes miss the target of
none and stand in ``signoff/pending``. The compact's power and leakage lie
0.01 mW and 0.004 mW above the four-lane ECO 1 layout's, against a target of
not above; nothing was done about it. No ``--release`` run from an empty
folder was made. A clean clone of f7a29ea, whose flow inputs equal
1297865's, rebuilt all six final DEFs byte for byte (a8ce7263..., 32a21c89...,
9ff56af5..., e58ef23e..., c6ac5faa..., 58db94a8...).

attr_ready latency
------------------

``make reset-latency`` (68f5dc1) measured the specification's reset table and
power-up figures at each top: resets of 1 to 300 cycles with the fall stepped
by a third of a ``clk`` period across a ring cycle, idle or up to three ring
cycles after an accepted write, and 500 random two-state power-ups per ring
clock ratio. Every top gave 12-21/12-28, 16-31/16-41 and 40-103/40-149
cycles (idle/write) at ``ring_clk`` 2, 4 and 16 ``clk`` periods, except the
grade's 12-20 idle at 2. At power-up ``attr_ready`` rose before ``ring_clk``
ran in 183 of 500 states at two lanes and 176 of 500 at the four-lane tops;
in the others it rose 5-29, 5-37 and 5-134 cycles after the first
``ring_clk`` edge, within the bound of 10 ``ring_clk`` and 12 ``clk`` periods
that the handshake's edge count gives. ``make reset-figures`` read 15 to 49
cycles in the bench's own ``core_reset`` run, as before.

These figures count to the first edge that samples ``attr_ready`` high and
leave out writes accepted after the fall; the attr_ready latency sweep record
replaces them.

Closure after review: in-range reads and a fresh sign-off run
==============================================================

A read of the signed-off slice of commit c8ff7d4 asked for four things: no
array index that can pass an array's end, an equivalence proof that keeps the
RTL's x as x, worst paths and hold buffers named in the sign-off record, and
a README picture that shows the floorplan. The outline became a goal of the
locked limits at the same time (die_area_um2 from 23,450 to 23,500 um2).

In-range indices
----------------

The equivalence job carried ``golden_x: dont_care`` because synthesis had
warned (``SV-276``) that the operand collector read ``decode_word_list`` past
its end. That read belonged to a draft of the collector from before the RTL's
first commit. The frozen RTL gives no ``SV-276`` warning, and the placed
netlist of c8ff7d4 was proved equal to it without the don't-care (EQUIVALENT,
30 s on 4 threads).

Every variable index of the RTL was then read by hand (the grep of each
``name[expression]`` in ``rtl/``). Every read is kept in range by the width of
its index: the queue and slot arrays of 2, 4, 8 and 16 entries, the operand
word selects of constant form, the constant and register file part-selects.
One write was not. In the decoder, ``list[bank][count[bank]]`` indexes a
three-entry list with a two-bit count. The count is at most the operand
number at that point, since each operand adds one word at most, so the write
never falls past the end. It now writes entries 0 to x by constant indices
(commit 01710f7). No range rests on a protocol rule, so no assertion was
added.

Synthesis no longer has the out-of-range write as a free choice, and the
netlist grows by 870 cells. The tree and the repair then came out otherwise:
before repair, the clock tree stage started 52 ps short of setup on the scan
enable pins of the configuration transfer (``u_word_sync.hold_data[6]/SE``,
which the flow times against a 625 ps budget in functional mode), where
c8ff7d4 had started with 0.05 ps to spare. The repair's first step sized
16,000 cells, 12,922 of them to another threshold voltage, which brought the
SLVT share from 0 to 15.0% (the limit is 25%). TT leakage rose from 1.31 mW
to 1.36 mW.

=============================== ================ ================
Figure (sign-off unless noted)  c8ff7d4          bcb803f
=============================== ================ ================
Synthesized cells               56,610           57,470
Placed cells                    66,528           66,218
Standard cell area              9,904 um2        9,607 um2
Setup, func, SS                 +60.7 ps         +54.2 ps
Hold, func, SS and FF           +37.6, +16.4 ps  +27.5, +7.0 ps
Shift setup, SS                 +843.3 ps        +889.0 ps
SLVT share (own check)          0%               15.0%
Power at TT, leakage            77.57, 1.31 mW   77.54, 1.36 mW
IR drop, VDD and VSS            2.17%, 2.71%     2.16%, 2.71%
Insertion delay, skew (own)     261.5, 39.3 ps   263.9, 44.1 ps
=============================== ================ ================

The run
-------

``make signoff SIGNOFF_ARGS=--record`` rebuilt the slice from an empty build
folder at commit bcb803f and took 39 minutes on 8 cores. The equivalence
check of the sign-off command and ``make equiv`` both prove the netlist
without don't-care on the RTL's x::

  PASS  equiv        6 of 6 items passed, 476 s
  PASS  slack        36 of 36 items passed, 576 s
  PASS  ir           2 of 2 items passed, 1588 s
          pass drop/VDD: 2.159 % (at most 3), 15.1 mV at g_lane[1].u_lane.g_bank[1].u_bank.u_macro (123.124, 19.104)
          pass drop/VSS: 2.7124 % (at most 3), 19 mV at g_lane[0].u_lane.g_bank[2].u_bank.u_macro (63.524, 18.72)
  PASS  mutants      2 of 2 items passed, 1862 s
  PASS  goals        4 of 4 items passed, 0 s
          pass die_area_um2/min: 23474 (at least 23450)
          pass die_area_um2/max: 23474 (at most 23500)
  SIGNOFF PASS shader_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first call at commit 8a5ac46 passed both ``--record`` and ``--release``.
The layout and the own checks completed, but the command stopped at once
with ``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``, so the record and the release are separate runs.

The own checks passed on the same layout: the clock tree (263.9 ps, 44.1 ps
of skew), the placed design in both modes, the floorplan and scan check
(14 of 14), the SLVT share, the four-state check on the RTL and the netlist,
the scan shift through all eight chains, and the views check (20 of 20, with
its self-test 4 of 4). Bench, coverage (99.8% of lines, 99.5% of branches)
and mutants (30 of 30, 20 of 20 of control) passed inside the run.

Worst paths
-----------

The five worst setup paths in func at SS, from the command's
``timing/func/SS/setup.rpt`` and ``sta.tsv``:

===== ================================================== ========================== ====== =====================================
Slack Start                                              End                        Stages Dominant cells (SLVT of all)
===== ================================================== ========================== ====== =====================================
+54.2 ``g_lane[0].u_lane.u_fma.x2_magnitude[0]``         ``...u_fma.x3_sticky``     35     8 OA331, 6 AO331, 4 AO32, 2 OR4 (25)
+62.2 ``g_lane[1].u_lane.u_collector.collect_operand``   ``...x1_product[46]``      35     9 AOI21, 5 FAx1, 2 MAJI (22)
      ``[1][17]``
+63.1 ``g_lane[1].u_lane.u_fma.x2_magnitude[0]``         ``...u_fma.x3_sticky``     34     9 AO331, 6 OA331, 4 AO22 (23)
+65.9 ``g_lane[1].u_lane.u_collector.collect_operand``   ``...x1_product[47]``      37     9 AOI21, 5 FAx1, 3 AOI21 (25)
      ``[1][17]``
+69.6 ``g_lane[1].u_lane.u_collector.collect_operand``   ``...x1_product[40]``      37     9 AOI21, 5 FAx1, 2 MAJI (25)
      ``[0][3]``
===== ================================================== ========================== ====== =====================================

Slacks are in ps. All five are the FMA lanes' arithmetic, and each is limited
by its logic depth rather than by wire or the clock. The sticky paths run
through the normalization shifter's leading-zero chain (a string of AO331 and
OA331 cells, about 510 ps), then a 22-load inverter that steers the shift, four
AO32 shift stages and an OR4 tree that collects the shifted-out bits. The
product paths cross the partial-product compressor (full adders and
majority gates) from the collector's operand register. The next class, at
+71.9 ps, is the texture unit's quad pick (``u_texture.queue_count[7][0]`` to
``u_texture.inflight_quad[0]``).

The five worst hold paths in func at FF, from ``timing/func/FF/hold.rpt``:

===== ======================================== =========================================== ================================================
Slack Start                                    End                                         What limits it
===== ======================================== =========================================== ================================================
+7.0  ``tex_rsp_data[8]``                      ``u_texture.response_data_port[8]``         0 ps input budget at the mean arrival; input
                                                                                           buffer and one hold buffer ahead of a later leaf
+8.0  ``tex_rsp_data[35]``                     ``u_texture.response_data_port[35]``        as above
+12.1 ``g_lane[0].u_lane.u_fma.x2_magnitude``  ``g_lane[0].u_lane.u_fma.x1_addend[14]``    scan hop with no buffer, captured on the next
      ``[10]``                                 (SI)                                        leaf 19 ps late
+12.1 ``tex_rsp_data[25]``                     ``u_texture.response_data_port[25]``        as the first
+12.1 ``tex_rsp_data[7]``                      ``u_texture.response_data_port[7]``         as the first
===== ======================================== =========================================== ================================================

The texture return ports are registered straight into
``u_texture.response_data_port``, whose leaf of the tree lies about 20 ps
after the mean arrival that the port budgets count from, so the inputs need
their own delay. Shift mode has the same worst hold paths (+7.0 ps).

The worst shift paths at SS (10 ns shift clock) are the two crossings that a
1.25 ns maximum delay bounds in every mode: ``u_ring_reset.reset`` to
``u_word_sync.u_ring_reset_sync.first_stage`` (+889.0 ps, 5 stages, 310 ps
of which the scan flop's clock-to-output and two buffers are most) and
``u_word_sync.hold_data[19]`` to ``u_word_sync.config_write_data[19]``
(+1007.6 ps). The first path on the shift clock itself is
``tex_req_ready`` to the request queue (+4410.6 ps against the 5 ns input
budget), through the ``scan_en`` and enable buffering.

Hold buffers
------------

``make hold_buffers`` classes the 3,916 hold buffers of the final netlist by
what their chain joins (``build/flow/reports/hold_buffers.rpt``):

============ ======= ===============================================================
Class        Buffers What they delay
============ ======= ===============================================================
Scan hop     1,960   a flop's QN to the next flop's SI, where both share a leaf
Port         522     an input port's path to its register, or a register to an
                     output buffer, against the 0 ps budgets at the mean arrival
Memory pin   377     the memories' inputs, whose hold needs 50 ps at every corner
Functional   1,057   short register-to-register paths between leaves
Total        3,916   2,908 BUFx2 and 1,008 BUFx4 (RVT)
============ ======= ===============================================================

The flow repairs hold after the tree with 15 ps beyond the 8 ps uncertainty.
That repair times placement-estimated wires, and the slack still moves after
it: in this run the clock tree stage left +15.0 ps at FF, the routed and
extracted layout +10.5 ps and the sign-off command +7.0 ps, so routing and
the command's extraction took 8 ps. In c8ff7d4 the same steps gave +15.0,
+15.8 and +16.4 ps. With a margin under 8 ps the texture return ports would
have missed hold at sign-off in this run. The shader array's flat timing
also sees hold inside a block a few ps worse than the block alone, which the
remaining 7 ps has to cover.

Next
----

The worst setup class is the FMA's sticky and product logic. The next step
is to compute the sticky bit in stage x2 from the alignment shift and the
addend's trailing zeros, in parallel with the shift, which takes the OR4 tree
and the shift stages off the x3 path. Useful skew gains little here: the
``x1_product`` flops start paths with 80 ps to spare, so a later leaf for them
would balance the two stages by about 10 ps.

Not checked
-----------

The DRC deck ran on 50 of the die's 247 windows, as the command draws them.
The memories have no layout in the kit, so DRC and LVS took them as their LEF
pins, and their timing and power rest on a typical-only Liberty and the
specification's memory powers. The read of every variable index was done by
hand on the RTL files, with synthesis's ``SV-276`` check and Verilator's lint
(no ``SELRANGE``) as the tools' side.

1 GHz grade, first full pass
============================

The first full pass built ``shader_slice_x4_1ghz`` from its frozen RTL to GDS
and ran ``signoff run signoff/shader_slice_x4_1ghz.toml --record`` on it, in
both modes at SS, TT and FF. The layout is ``make flow
TOP=shader_slice_x4_1ghz THREADS=7`` at commit 92644f3 (floorplan to GDS in
10 minutes), and the sign-off run took 32 minutes on 12 cores. It ended
with::

  SIGNOFF PASS shader_slice_x4_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  N/A   record       18 figures were written to runs/signoff.csv, not compared

The scan chains follow the four-lane rules, the spare islands are the
four-lane base's (33 islands, 627 cells), and the setup repair after the tree
and on the global routes may use SLVT cells, which it took for 226 cells.

Clock tree plan
---------------

The four-lane tree plan holds: insertion at most 350 ps at SS, planned at
320 ps at the tree stage, skew at most 80 ps over all sinks and 55 ps over the
balanced sinks and memory pins, and early captures at most 20 ps ahead. The
tree takes no SLVT cell. Trees were built on the freeze placement with the
tree builder's skew aim and cells changed, and measured by ``make clock_tree
CLOCK_STAGE=4_cts`` (wires estimated from the placement):

================================= =========== ============ =========== =============
Tree                              Insertion   Skew, all    Balanced    SS setup after
                                                                       the repair
================================= =========== ============ =========== =============
Four-lane aim, 25 ps              331.6 ps    54.4 ps      54.4 ps     +44.6 ps
BUFx24 root, BUFx16f in the list  328.4 ps    58.1 ps      58.1 ps     +58.7 ps
Aim 32 ps (taken)                 321.6 ps    50.3 ps      50.3 ps     +24.1 ps
Aim 32 or 40 ps, BUFx24 root      304.4 ps    78.9 ps      78.9 ps     -9.6 ps
================================= =========== ============ =========== =============

The lowest tree put the banks' clock pins 79 ps ahead of the latest register.
The aim of 32 ps came within 1.6 ps of the plan at the tree stage, and the
final tree, extracted, reads 317.6 ps.

Results
-------

================================== =============== ==========================================
Figure                             Limit           First pass
================================== =============== ==========================================
Setup at SS, func                  0               +69.6 ps
Hold at SS and FF, func            0               +28.3, +9.5 ps
Shift, setup at SS and hold at FF  0               +924.7, +9.5 ps
Setup at TT and FF, func                           +169.3, +221.0 ps
Port register skew (sign-off)      50 ps           25.2 ps
Clock skew, latency (sign-off)                     45.8, 266.7 ps
Insertion delay at SS (own)        350 ps          317.6 ps
Skew, all and balanced (own)       80, 55 ps       53.8, 53.8 ps
Capture advance (own)              20 ps           -6.9 ps
Static IR drop, VDD and VSS        3%              1.48%, 1.25%
DRC, router violations, LVS        none            none, 0, clean
Global routing over the reserve    none            8 tracks (missed)
Power on the workload at TT                        95.70 mW (memories 77.02, leakage 1.32)
Utilization, floorplan and final   54% at freeze   55.8%, 61.0%
Cells, synthesized and placed      100,000         59,393 and 70,469
SLVT share (own)                   25%             0.3% (226 cells)
Hold buffers                                       2,868
Cycles per quad at four lanes      16              15.81
Dependent issue distance           9               7
Ring stage                         1               1
Die area                           25,940-26,000   25,969 um2
Line and branch coverage           90%             99.8%, 99.6%
Mutants caught, all and control    26/30, 14/20    27/30, 18/20
================================== =============== ==========================================

The worst paths in sign-off's timing reports (the release 3.0 run, whose
layout is byte-equal to this one)::

  setup/func/SS  exp_ready (input port clocked by clk)
                 -> u_slice.u_exporter.u_queue.out_data[138] (multiplexer enable)   +69.6 ps
                 -> u_slice.u_exporter.u_queue.out_data[136]                        +69.9 ps
  hold/func/FF   u_slice.u_texture.queue_data[3][61]
                 -> u_slice.u_texture.queue_address[3][6]                          +9.5 ps
                 u_slice.u_texture.queue_data[7][83]
                 -> u_slice.u_loader.queue_data[5][85]                             +9.8 ps

The worst setup path is the ready port into its output register's
multiplexer enable, which the grade gave the ready ports in place of a clock
gate, and the worst hold paths are scan hops between neighbouring flops.

The memories' power (77.02 mW at 2.5 and 1.875 mW each) and every figure that
involves the memories rest on their typical-only models and are estimates.
Sign-off's rtl check leaves 2 of 54,096 compare points (two bits of the
texture unit's ``quad_free_count``) on 20,000 random cycles.

The project's own checks on the same layout (``make own-checks
TOP=shader_slice_x4_1ghz`` with the final DEF and the hand-off chain file),
all passing:

================================ ================================================================
Check                            Result
================================ ================================================================
Clock tree                       pass, figures above, 0 clock nets without a buffer
Clock tree self-test             2 of 2 (a stripped gated branch; captures fed further up)
Placed design, func and shift    pass
Floorplan, spares and scan       16 of 16, chains of 2,471 and 2,472 flops on ``clk``, 98 on
                                 ``ring_clk``, spares 0.89% and 27.9 um
SLVT share and utilization       0.3%, 61.0%
Four-state, RTL and netlist      6 of 6 control outputs known after reset on each
Scan shift, hand-off netlist     8 of 8 chains
Stall report, final layout       pass: port flops to copies +339.1 ps, copies to 367 gates
                                 +187.0 ps, ready ports to 564 register inputs +73.3 ps, no gate
Stall report self-test           6 of 6
Ring load simulation             pass, 8,479 ring cycles (256 x 33 + fill), self-test pass
Lost issue slots, 32 seeds       no lost cycle; seeds 8, 10, 11, 18, 22, 24 read 16.01 to 16.04
                                 with none, as at four lanes; self-test 8 of 8
================================ ================================================================

The views and their check of 32 copies belong to the grade's hand-off and did
not run.

Misses
------

The first global route ends 8 tracks over the router's reserve on 8 edges
(3,105 on its first pass), where the target is none; the four-lane slice ends
3 over. Detailed routing ends with no violation. The miss stands in
``signoff/pending``.

Mutant survivors
----------------

The mutant run caught 27 of 30 mutants over all modules and 18 of 20 in
control logic. The bench is locked, so the five survivors stay, each with its
cause and the case that would catch it. Each was applied by hand in a scratch
copy of the grade's RTL, its twelve bench logs matched those of sign-off's own
mutant, and its port trace was compared with the unmutated grade's, which is
identical to the four-lane logic's in all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Mutant
     - Cause
     - Case that would catch it
   * - 0, ``texture_unit.sv:271``, bit 0 of ``slot_age[s]`` inverted in
       ``slot_age[s] != 2'd3``
     - Slot 8's age stops at 2, so its texels drain out of age order. The
       workload window grows to exactly 16.00 cycles a quad, and the bench
       fails only above it.
     - A cycle-for-cycle comparison of the port trace with the four-lane
       logic in the workload run (first difference at cycle 1645)
   * - 23, ``texture_unit.sv:383``, bit 1 of ``slot_quad[s]`` stuck at 1
     - The pick's age mask reads the wrong pair's room for a cycle. No queue
       overfills (reasoned), and the last backpressure export is 12 cycles
       late.
     - The same comparison in the backpressure or broadcast run
   * - 24, ``texture_unit.sv:348``, ``inflight_quad[0]`` stuck at 1
     - Pair 1 looks one texel fuller than it is, on the safe side, so only
       picks are lost for a cycle, and seven runs move in time.
     - The same comparison in the backpressure or conflict run
   * - 102, ``word_sync.sv:174``, ``state[1]`` inverted in
       ``next_state = RUN``
     - RELEASE goes back to DRAIN after a core reset, giving 4 to 13 extra
       configuration resets. No write is lost, and the first write is
       accepted 38 to 48 ns after the reset instead of 28 to 30, within the
       bench's 60 ns.
     - A bound of about 7 ring cycles on the first write accepted after a
       core reset (the design meets 35 ns by 5 ns in these runs; other ring
       phases unchecked)
   * - 103, ``operand_collector.sv:320``, the core reset of lane 0's
       ``collect_valid`` lost
     - A one-cycle core reset in traffic leaves ``collect_valid`` set, and
       the slice hangs. The bench resets the core in traffic only for 16 or
       24 cycles.
     - The backpressure run with a one-cycle core reset swept over 40
       offsets: the design passed at all 40 in a scratch bench, and the
       mutant hung at offsets 6, 13 and 20

The case for mutant 103 needed the bench's model to cut off the waves on a
core reset shorter than four cycles, which the locked bench does only after
four low cycles. That is a weakness of the bench, listed with the grade's.

Weaknesses
----------

- The ready ports keep +73.3 ps to their 564 register inputs in the stall
  report at SS, the thinnest of its three parts; on the trial trees they read
  +6.8 to +56 ps.
- The hold margin at FF is +9.5 ps, and the array's flat timing can read
  hold inside a block a few ps worse.
- The texture pick of the grade was compared with the released pick on 2
  million random cycles, not proved equal, and the Booth rows' sum was checked
  by a solver model that is not in the repository.

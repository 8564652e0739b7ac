Power recovery for release 1.1
==============================

Release 1.1 lowers the slice's power without changing its function, outline,
pins or any sign-off target. Release 1.0 (``release_1_0.rst``) is the
baseline, and its power split is in ``power_baseline.rst``. The work had five
parts: the outline pinned, the layout timing ``scan_en`` as sign-off does,
clock gating by synthesis with a tree built for it, hold buffers removed at
their causes, and the leakage given back.

Outline
-------

The floorplan sized the core from the synthesized cell area at 54% on every
run. The die is now a setting (186.57 um by 125.82 um, core 182.25 um by
121.5 um), and the floorplan check holds it to those figures and reports the
starting utilization. The floorplan DEF of the release 1.0 netlist under the
new script is byte-equal to release 1.0's. The check's self-test fails on an
outline one 0.054 um step wider. With clock gating the starting utilization
is 47.5% (54.0% in release 1.0).

Threshold-voltage swaps
-----------------------

In release 1.0 the clock tree stage's setup repair sized 21,035 cells, 12,922
of them to another threshold voltage, for 28 failing ends. All were on the
``SE`` pins behind ``scan_en``, which the layout timed against a 625 ps
functional budget (``LAYOUT_SCAN_TIMED``) that sign-off never applies. The
repair's log says why so many cells moved::

  [INFO RSZ-9969] Before detailed routing all cells are sized together, for
  slack and area, whichever ends fail: most of these are on paths that met.
  -few_cells changes cells of failing paths alone.

The layout now times both modes as sign-off does, func with ``scan_en`` held
at 0 and shift with its 5 ns budget, as four scenes (func and shift at SS and
FF), and every setup repair runs with ``-few_cells``. ``scan_en`` keeps its
buffer tree from the shift scenes' slew and load limits, from its pin on the
south edge. The repair then has no setup miss at the tree stage, SLVT stays
barred outside the routed ECO, and the layout ends with no SLVT cell.

The routed stages also read their SPEF for every scene and read the
constraints again on it, so that the port budgets count from the extracted
clock arrival as sign-off's do. In release 1.0 they counted from the
estimated one, which is where 8 ps of the FF hold margin went.

Clock gating
------------

At two lanes the enable sets are 3 to 7 bits or 16 bits and more. Synthesis
infers a gate on every set of 8 bits or more, at most 64 bits a gate: 249
gates over 10,482 register bits, and 40,731 cells against 57,480, with the 18
instantiated gates kept. The enables of the ring-to-core transfer had kept
their multiplexers because its bounds name every register of both clocks, so
synthesis alone drops those bounds. Equivalence proves the gates as enables.

======================================= ========= ======= ========= ======== ===========
Synthesis at two lanes                  Gates     Bits    Cells     Area um2 Gates <= 10
======================================= ========= ======= ========= ======== ===========
No inference                            0         0       57,480    10,858   -
Default group width                     1,933     10,848  42,119    9,816    1,933
``-max_bits 64``                        320       10,848  40,413    9,383    71
``-min_bits 8 -max_bits 64`` (adopted)  249       10,482  40,731    9,408    0
``-min_bits 33 -max_bits 64``           153       7,551   46,098    9,840    0
======================================= ========= ======= ========= ======== ===========

The first layout of the gated netlist showed what the tree needs:

- The tree builder left 11 gated nets of 16 to 32 registers with no buffer,
  which sign-off fails. The tree stage now buffers every bare gated net (23
  to 152 a run), and the clock tree check fails on a register clocked
  straight from a gate; its self-test strips the buffers of one gated branch.
- Skew was 81.1 ps against 80 with the builder's bound at 50 ps. At 25 ps it
  came to 42 to 58 ps.
- Inferred gates had 3 to 55 um between the gate and its registers' middle.
  Each gate is now placed at the middle of its sinks, and an inferred gate
  whose sinks spread over 60 um is split in two along the longer side, each
  copy on the same enable and test enable (160 split at two lanes).
- The inferred gates came with their test enable tied low. The floorplan
  stage moves all 249 to ``scan_en``.

The stall report (``make stall-paths``) times at SS the two ready port flops
to the five ``pipe_hold`` copies, the copies to the enable of every gate that
they reach against the gate's own earlier clock, and ``exp_ready`` and
``tex_req_ready`` to the gate enables and output registers that they load
directly, against their 690 ps and 500 ps budgets, with no exception on the
stall nets. Its self-test fails on a tightened clock, three exceptions, two
names that match nothing and copies that reach no gate.

Hold buffers
------------

Release 1.0 had 3,916 hold buffers, with a 15 ps margin at the tree stage
that routing wore down to +7.0 ps at FF on ``tex_rsp_data[8]``.

- Scan hops. 97% of the scan hop buffers sat on hops between two leaves.
  The tree stage now reorders each chain by leaf, keeping its length, its
  ports and the rule that no chain ends on a synchronizer's first stage, and
  writes the chain file at the reorder. In the closure run, hops across
  leaves fell from 9,158 to 1,344 and the scan wire grew from 23.7 to
  41.4 mm. The scan shift simulation
  and the chain checks read the hand-off netlist and chain file.
- Ports. Input captures that drive no output get a leaf buffer of their own,
  fed two levels above their leaf, which clocks them 6 to 36 ps before the
  mean arrival at SS and up to 18 ps before it at FF. Output drivers stay on
  the tree's own leaves, from 5 ps before to 2 ps after the mean. The port
  paths are held to 16 ps at the layout, 8 ps more than the rest, by lowering
  their least delays in the layout's copy of the constraints.
- Memory pins. One buffer for both clock pins of a register file drove a long
  wire and clocked the banks up to 64 ps after the registers' median, so
  every write pin needed padding. Each memory clock pin now has its own
  BUFx12 beside it, fed two levels above the nearest leaf.
- Functional. Hold is repaired to 8 ps everywhere, and the routed ECO repairs
  every check that routing left under 8 ps, on the extracted wires and the
  re-read port budgets.

Leakage
-------

The memories' Liberty gives them 1.289 mW of leakage at TT, so the target of
1.31 mW leaves the logic 21 uW. After the steps above the logic leaked
21.8 uW: 5.3 uW in the LVT clock buffers, 5.0 uW in LVT logic, 4.9 uW in the
flip-flops and 3.8 uW in the clock gates. The buffers that drive registers
are now built in RVT (1,361 of them), which cut the tree's leakage to
1.4 uW for 9 ps of insertion delay, and spare slack is given back after the
setup repair (``repair_timing -recover_power``).

Runs
----

Flow runs of the layout, each from the netlist of the gated synthesis.
Setup at SS and hold at FF are the flow's own timing on the extracted final
layout, in ps. Hold buffers are counted by ``flow/hold_buffers.tcl`` as scan
hop, port, memory pin and functional.

=================================== ===== ===== ========= ======= ============================ ====== ==========
Run                                 Setup Hold  Insertion Skew    Hold buffers                 Cells  Commit
=================================== ===== ===== ========= ======= ============================ ====== ==========
Release 1.0 (sign-off)              +54.2 +7.0  263.9     44.1    3,916: 1,960/522/377/1,057   66,218 a1d61c4
Gated, first layout                 +45.0 +9.8  316.2     81.1    about 8,500 at the tree      55,664 db0be02
Test enables, bare nets, ports      +39.4 +15.0 343.8     76.6    about 8,000 at the tree      56,070 db0be02
Chains reordered, memories raised   +36.5 +16.8 312.2     42.1    4,218: 1,278/701/429/1,810   50,157 db0be02
Hold to 8 ps, ports 16, setup 55    +69.4 +10.7 312.4     43.6    3,726: 854/728/414/1,730     49,665 2d151a2
Memory pins, gates split, recovery  +70.4 +10.3 315.9     57.5    2,969: 896/599/171/1,303     49,259 2d151a2
RVT leaves, no SLVT                 +52.2 +10.4 324.5     53.9    3,236: 982/592/203/1,459     49,524 2d151a2
Closure run (sign-off)              +63.6 +10.3 324.5     53.9    3,236: 982/592/203/1,459     49,804 2d151a2
=================================== ===== ===== ========= ======= ============================ ====== ==========

The first two runs were made on files that were later changed before they
were committed, in db0be02 and 2d151a2, so those commits hold their scripts
only in part. The second run's skew leaves out the input captures clocked
early on purpose (94.1 ps with them), which the clock tree check now reports
apart.

A partial sign-off run (``--only power,slack,clocks,electrical``) on the
layout of the chains-reordered run read +44.1 ps of setup at SS and +15.8 ps
of hold at FF, 7.66 mW of logic power on the workload (15.74 in release 1.0)
and 1.312 mW of leakage. A second one (``--only
rtl,equiv,structure,crossings,gatesim,clocks,size``) on the layout of
2d151a2 passed equivalence with the split gates, the gate-level simulation
and the crossing check.

Closure run
-----------

``make signoff SIGNOFF_ARGS=--record`` from an empty build folder at 2d151a2
ended with ``SIGNOFF PASS shader_slice: 28 passed`` and wrote
``runs/signoff.csv``, and the own checks passed (the views check 20 of 20,
the stall report, the clock tree check and all self-tests). 45 minutes on 8
cores.

=========================================== =============== ===============
Figure (TT on the workload unless said)     Release 1.0     Closure run
=========================================== =============== ===============
Power of the logic (total less memories)    15.74 mW        8.11 mW (-48%)
Leakage                                     1.36 mW         1.310 mW
SLVT share                                  15.0%           0.0%
Hold buffers                                3,916           3,236
  scan hop                                  1,960           982
  port                                      522             592
  memory pin                                377             203
  functional                                1,057           1,459
Worst hold at FF on a port path             +7.0 ps         +21.0 ps
Worst hold at FF, any path                  +7.0 ps         +10.3 ps
Setup at SS, func                           +54.2 ps        +63.6 ps
Insertion delay, skew at SS (own check)     263.9, 44.1 ps  324.5, 53.9 ps
Synthesized, placed cells                   57,470, 66,218  40,721, 49,804
Utilization, floorplan and final            54.0%, 56.7%    47.5%, 52.4%
Static IR drop, VDD and VSS                 2.16%, 2.71%    2.10%, 2.63%
=========================================== =============== ===============

The leakage is 1.3096 mW, 1.289 mW of it the memories' Liberty. The worst
port hold is ``ring_in_hop[4]`` in the sign-off command's FF hold report,
which lists every path under it; the worst hold overall is a scan hop inside
lane 1. The input captures stand 2 to 35 ps before the mean arrival at SS
and the output drivers on the tree's own leaves; sign-off's port skew reads
43.4 ps at SS (limit 62.5).

Power split
-----------

In mW at TT, func mode, leakage inside the groups. The workload columns are
the sign-off command's figures (release 1.0 at a1d61c4, closure run at
2d151a2). The idle columns are the project's own run (``make power-idle``)
on each layout, the memories as sign-off counts them.

=================================== ========= ========= ========= =========
Group                               1.0 work  1.1 work  1.0 idle  1.1 idle
=================================== ========= ========= ========= =========
Memories                            61.80     61.80     61.68     61.68
Clock network                       4.33      3.09      4.36      2.91
Registers                           9.20      2.88      7.60      1.88
Combinational                       2.22      2.14      0.06      0.01
Total                               77.54     69.91     73.69     66.48
Logic (total less memories)         15.74     8.11      12.01     4.80
Leakage                             1.36      1.310     1.35      1.309
=================================== ========= ========= ========= =========

With the clock gates the registers draw 1.88 mW idle against 7.60, and
2.88 mW on the workload against 9.20. The memories' figure follows their
clocks, which are not gated, so it does not move.

What was not reached
--------------------

- Port hold buffers stay above release 1.0's count: 592 against 522. Release
  1.0 ended at +7.0 ps of hold at FF on the texture return ports, and the
  target of +15 ps asks more padding of every input path. The early leaf
  buffers clock the captures up to about 18 ps ahead of the mean at FF, as
  far as the plan allows, and the OCV derate between the early reference
  and the late capture clock takes about 15 ps of that back at FF.
- Functional hold buffers stay above release 1.0's count: 1,459 against
  1,057. The gated tree has more, smaller leaves, so more short paths cross
  leaves. Three attempts lowered the count from 1,810: the hold margin of 8
  ps with the routed ECO, the memory pin buffers and the gates placed and
  split by their sinks (1,303); the RVT leaves then raised it to 1,459.
- The scan wire grew by 18 mm with the reorder; its share of the functional
  power (the flops' outputs drive it) was not measured apart.
- The views check's ring hops still use a load and a lumped RC, not
  extracted wires, as in release 1.0.

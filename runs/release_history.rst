Release history
===============

The README gives the current figures of both levels. This page keeps what
the earlier releases and the first four-lane runs reported, as the README
gave it at the time. The run records named below hold the detail.

Releases 1.0 and 1.1
--------------------

Release 1.1, signed off at commit 3de7bba. ``make signoff
SIGNOFF_ARGS=--release`` rebuilt the slice from an empty build folder to GDS
and ran the whole sign-off command under the release bars, which ended with
``SIGNOFF PASS shader_slice: 29 passed`` in both modes (func and shift) at SS,
TT and FF, with the die area among its goals and every figure equal to the
record of the closure run at 2d151a2. The project's own checks all passed.
Nothing stood in ``signoff/pending``. The release record is
`release_1_1.rst`_, and the work that led to it is `power_recovery.rst`_.
Release 1.0 (commit a1d61c4, record `release_1_0.rst`_) stays buildable from
its commit.

============================================ ============== ================= ================= =========
Target (the specification's)                 Limit          Release 1.0       Release 1.1       Commit
============================================ ============== ================= ================= =========
Core clock at SS, functional setup           1.25 ns        +54.2 ps slack    +63.6 ps slack    3de7bba
Hold, functional, at SS and FF               0              +27.5, +7.0 ps    +30.0, +10.3 ps   3de7bba
Scan shift at 10 ns, setup and hold          0              +889.0, +7.0 ps   +948.7, +10.3 ps  3de7bba
Clock insertion delay at SS                  350 ps         263.9 ps          324.5 ps          3de7bba
Clock skew, registers and memories           80 ps          44.1 ps           53.9 ps           3de7bba
Clock spread over all sinks, early captures  80 ps          44.1 ps           79.0 ps           3de7bba
SLVT share of the cells                      25%            15.0%             0.0%              3de7bba
Static IR drop, VDD and VSS                  3%             2.16%, 2.71%      2.10%, 2.63%      3de7bba
DRC, rules beyond a stock block's            none           none              none              3de7bba
Router violations and LVS                    none           0, clean          0, clean          3de7bba
Die area (outline fixed at RTL freeze)       23,450-23,500  23,474 um2        23,474 um2        3de7bba
Utilization, floorplan and final             54%            54.0%, 56.7%      47.5%, 52.4%      3de7bba
Signal routing layers                        M1 to M7       M2 to M7          M2 to M7          3de7bba
Cycles per quad, scaled to four lanes        16             15.875            15.875            3de7bba
Dependent issue distance                     9 cycles       8 cycles          8 cycles          3de7bba
Cells (plan: about 50,000)                   100,000 cap    57,470 synth.     40,721 synth.     3de7bba
Line and branch coverage                     90%            99.8%, 99.5%      99.8%, 99.5%      3de7bba
Mutants caught, all and control              26/30, 14/20   30/30, 20/20      30/30, 20/20      3de7bba
Views placed and timed as 32 copies          pass           20 of 20          20 of 20          3de7bba
============================================ ============== ================= ================= =========

Release 1.0's figures come from its release run at a1d61c4, and the commit
column names the run of release 1.1's. The insertion delay and skew are the
project's own clock tree check at SS. The skew row leaves out the 171 input
captures that the layout clocks early on purpose. The spread over all sinks
counts them: the earliest capture arrives at 245.5 ps and the latest sink at
324.5 ps, 79.0 ps against the limit of 80 ps, read from the clock tree report
of the release run at 3de7bba. Release 1.0 clocked no capture early, so its
two figures are the same. The sign-off command's port skew holds the captures
within 43.4 ps of the mean, against 62.5.
The 54% utilization is the figure that sized the outline at the RTL freeze.
The outline is now fixed, and clock gating took the starting utilization to
47.5%.

The RTL is frozen from the commit that says so. At freeze, synthesis gives
8,048 um2 of standard cells (933 um2 more once the flip-flops are swapped for
scan flip-flops) and the macros take 2,842 um2, so 54% utilization gives a
core of 182.25 um by 121.5 um (22,143 um2) and a die of 186.57 um by
125.82 um. One change came after the freeze, for a review: the decoder's word
list is written by constant indices (commit 01710f7), which added 870 cells.
Release 1.1 changes no RTL. Clock gating is inferred by synthesis, and the
outline stays the frozen one, now a setting.

Power recovery of release 1.1
-----------------------------

Release 1.1 is the power recovery. Its own targets were set for this work and
are not among the locked limits:

============================================ ============== ================= ==================================
Figure (TT, sign-off workload unless said)   Release 1.0    Release 1.1       Target, result
============================================ ============== ================= ==================================
Power of the logic (total less memories)     15.74 mW       8.11 mW           at most 12.6 mW, met (-48%)
Leakage                                      1.36 mW        1.310 mW          at most 1.31 mW, met (1.3096)
SLVT share                                   15.0%          0.0%              at most 2%, met
Hold buffers                                 3,916          3,236             fewer by class, in part (below)
Worst hold at FF on a port path              +7.0 ps        +21.0 ps          at least +15 ps, met
Setup at SS, func                            +54.2 ps       +63.6 ps          at least +50 ps, met
Insertion delay, skew at SS (own check)      263.9, 44.1 ps 324.5, 53.9 ps    within 350, 80 ps, met
Outline, pins, IR drop, all other limits     as signed off  all met           unchanged, met
============================================ ============== ================= ==================================

Hold buffers by class, release 1.0 against 1.1: scan hop 1,960 and 982, port
522 and 592, memory pin 377 and 203, functional 1,057 and 1,459. The port
and functional classes are not below release 1.0. The port paths now keep
+21.0 ps at FF where release 1.0 kept +7.0, which asks more padding of every
input path, and the gated clock tree has more, smaller leaves, so more short
paths cross leaves. Three attempts (an 8 ps margin with the routed ECO
repairing under it, a clock buffer for each memory pin, and the gates placed
and split by their sinks) brought the functional class from 1,810 to 1,303,
and building the leaves in RVT for the leakage target raised it to 1,459.
`power_recovery.rst`_ has the runs. The power split of both releases, on the
workload and idle after reset, is in `power_recovery.rst`_ and
`power_baseline.rst`_.

The leakage target was met by 0.4 uW (1.3096 mW against 1.31), so a few
hundred more LVT cells would miss it.

Four-lane first pass
--------------------

At four lanes the output queues have two rows and the vector waves take turns
at issue, both in branches on ``LANES`` that leave the two-lane netlist
byte-equal to release 1.1's. The four-lane RTL is frozen from the commit "RTL
freeze, four-lane slice", and its outline is fixed at 196.29 um by 132.30 um
(25,969.17 um2). The first full pass, at commit a0cd9ce, ended with
``SIGNOFF FAIL shader_slice_x4: 28 passed; failed: record``, the record check
failing only because ``runs/signoff.csv`` had no row for it yet, and the own
views check failed 5 of 20 items because it still held the two-lane outline
and mesh. Once the outline was fixed and the views check learned each level's
figures, a run with ``--record`` at cb85ce5 rebuilt the same layout byte for
byte and ended with ``SIGNOFF PASS shader_slice_x4: 28 passed``, every own
check passing. `four_lane_first_pass.rst`_ has both runs and the figures of
the first pass.

.. _release_1_0.rst: release_1_0.rst
.. _release_1_1.rst: release_1_1.rst
.. _power_recovery.rst: power_recovery.rst
.. _power_baseline.rst: power_baseline.rst
.. _four_lane_first_pass.rst: four_lane_first_pass.rst

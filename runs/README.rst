Runs
====

Each row is one run that decided something. Setup is the worst slack at SS
and hold the worst at FF, in ps, from the flow's own timing on the stage
reached (extracted parasitics from the ECO stage on) unless the row says
sign-off. Overflow counts global-route tracks over the router's adjusted
capacity on the first route of the global-route stage (the two-lane rows
count them over the real capacity, and release 1.1's layout has 118 over the
adjusted one), DRC the
router's markers after detailed routing (the sign-off deck's in the sign-off
rows), and area the standard cells without fill, taps or memories. Figures
that involve the memories rest on their typical-only Liberty and are
estimates. The commit is the one whose files the run used; a run on work that
was not yet committed names the commit that later held it.

======================= ======= ======= ===== ===== ==== ======== ==== ======== ======= ========================
Run                     Lanes   Stage   Setup TNS   Hold Overflow DRC  Area um2 Commit  Record
======================= ======= ======= ===== ===== ==== ======== ==== ======== ======= ========================
First synthesis         4 and 2 synth                                           8c4e8ca `first_synthesis.rst`_
First placement         4       place   +52   0                                 8c4e8ca `first_placement.rst`_
Four lanes, first route 4       route   +20   0     +15  0        3102          4b64e3b `memory_pin_access.rst`_
Four lanes, M5 blockage 4       route   +20   0     +15  0        9             4b64e3b `memory_pin_access.rst`_
Two lanes, whole flow   2       final   +27   0     +9   0        0    9744     4b64e3b `first_layout_run.rst`_
Two lanes, bounds fixed 2       final   +29   0     +9   0        0    9539     6d347c4 `first_layout_run.rst`_
First sign-off run      2       signoff +44   0     +12  0        106  9541     b36a6e5 `first_signoff.rst`_
Grid fixed, sign-off    2       signoff +61   0     +16  0        0    9904     c8ff7d4 `second_signoff.rst`_
Closure review, signoff 2       signoff +54   0     +7   0        0    9607     bcb803f `closure_review.rst`_
Release 1.0, signoff    2       signoff +54   0     +7   0        0    9607     a1d61c4 `release_1_0.rst`_
Gated, first layout     2       final   +45   0     +10                8994     db0be02 `power_recovery.rst`_
Chains by leaf          2       final   +37   0     +17           0    8593     db0be02 `power_recovery.rst`_
RVT leaves, no SLVT     2       final   +52   0     +10  0        0    8648     2d151a2 `power_recovery.rst`_
Closure 1.1, signoff    2       signoff +64   0     +10  0        0    8660     2d151a2 `power_recovery.rst`_
Release 1.1, signoff    2       signoff +64   0     +10  0        0    8660     3de7bba `release_1_1.rst`_
x4 synthesis            4       synth                                           28f1cfb `four_lane_first_pass.rst`_
x4 trial placement      4       place   +32   0                                 28f1cfb `four_lane_first_pass.rst`_
x4 first pass, signoff  4       signoff +43   0     +11  85       0    11527    a0cd9ce `four_lane_first_pass.rst`_
Two lanes, x4 in tree   2       final   +52   0     +10  0        0    8648     ed37e6e `four_lane_first_pass.rst`_
x4 record, frozen die   4       signoff +43   0     +11  85       0    11527    cb85ce5 `four_lane_first_pass.rst`_
Two lanes, signoff      2       signoff +64   0     +10  0        0    8660     cb85ce5 `four_lane_first_pass.rst`_
x4 congestion trials    4       grt     +60   0     +10  1                      7fd1f0c `four_lane_congestion.rst`_
x4 lost slots, 32 seeds 4       bench                                           2aa5cb6 `four_lane_seeds.rst`_
x4 drain fix, first     4       grt     +63   0     +8   3                      2aa5cb6 `four_lane_congestion.rst`_
x4 stacks of four rows  4       grt     +58   0     +10  1                      10cf5a1 `four_lane_congestion.rst`_
x4 record 2.0, signoff  4       signoff +79   0     +10  1        0    11476    10cf5a1 `four_lane_congestion.rst`_
Release 2.0, signoff    2       signoff +64   0     +10  0        0    8660     f8bebac `release_2_0.rst`_
Release 2.0, x4 signoff 4       signoff +79   0     +10  1        0    11476    f8bebac `release_2_0.rst`_
Spares, channel 5.4 um  2       grt     +47   0     +8   0                      e517e76 `spare_cells.rst`_
x4 spares, first pass   4       final   +72   0     +8   3        0    11613    e517e76 `spare_cells.rst`_
ECO 1, routed anew      2       final   +46   0     +10                         577ea55 `eco1.rst`_
x4 ECO 1, routed anew   4       final   +72   0     +9                          577ea55 `eco1.rst`_
ECO 1, upper kept       2       final   +46   0     +10                         23edebd `eco1.rst`_
Channel 10.8 um         2       final   +66   0     +9   1        0             fc61dfb `spare_cells.rst`_
Captures one level up   2       final   +66   0     +10  3        0    8629     84c4145 `spare_cells.rst`_
2.1 first run, signoff  2       signoff +74   0     +10  3        0    8644     84c4145 `release_2_1.rst`_
2.1 first run, ECO 1    2       signoff +74   0     +10  3        0    8644     84c4145 `eco1.rst`_
2.1 first, x4 signoff   4       signoff +83   0     +10  3        0    11628    84c4145 `release_2_1.rst`_
2.1 first, x4 ECO 1     4       signoff +83   0     +10  3        0    11628    84c4145 `eco1.rst`_
ECO 1, data side        2       final   +66   0     +10                         245becc `eco1.rst`_
x4 ECO 1, data side     4       final   +72   0     +10                         245becc `eco1.rst`_
Release 2.1, signoff    2       signoff +74   0     +10  3        0    8644     3e4255c `release_2_1.rst`_
Release 2.1, ECO 1      2       signoff +74   0     +10  3        0    8644     3e4255c `eco1.rst`_
Release 2.1, x4 signoff 4       signoff +83   0     +10  3        0    11628    3e4255c `release_2_1.rst`_
Release 2.1, x4 ECO 1   4       signoff +83   0     +10  3        0    11628    3e4255c `eco1.rst`_
1 GHz first trial       4       place   -86   -5017                             1f1e81a `x4_1ghz_trial.rst`_
1 GHz grid estimate     4       ir                                              3f784fe `x4_1ghz_grid.rst`_
1 GHz freeze trial      4       cts     +45   0     +8                          410cc99 `x4_1ghz_trial.rst`_
1 GHz first pass        4       signoff +70   0     +9   8        0    12022    92644f3 `x4_1ghz_first_pass.rst`_
1 GHz placement trials  4       grt     +65   0     +10  5 to 8                 1570498 `release_3_0.rst`_
Release 3.0, 1 GHz      4       signoff +70   0     +9   8        0    12022    e9bec9a `release_3_0.rst`_
Compact, first route    4       grt     +62   0     +9   2                      f1227f3 `x4_compact_feasibility.rst`_
Compact, buffers, stack 4       grt     +62   0     +9   0                      3fef27d `x4_compact_feasibility.rst`_
Compact grid estimate   4       ir                                              3fef27d `x4_compact_grid.rst`_
Compact first pass      4       signoff +81   0     +10  0        0    11485    3fef27d `x4_compact_first_pass.rst`_
1 GHz congestion try    4       final   +67   0     +11  0        0             3fef27d `x4_1ghz_congestion.rst`_
Compact tree plan       4       final   +72   0     +10  0        0    11275    7008b3c `x4_compact_clock_tree.rst`_
Compact tree, signoff   4       signoff +87   0     +10  0        0    11291    7008b3c `x4_compact_clock_tree.rst`_
Release 4.0, compact    4       signoff +87   0     +10  0        0    11291    4a49fa0 `release_4_0.rst`_
Reset repair, rebuilt   2       final   +35   0     +10  1                      988cbb0 `core_reset_repair.rst`_
x4 reset repair         4       final   +68   0     +11  13                     988cbb0 `core_reset_repair.rst`_
1 GHz reset repair      4       final   +67   0     +13  5                      988cbb0 `core_reset_repair.rst`_
Compact reset repair    4       final   +69   0     +11  0                      988cbb0 `core_reset_repair.rst`_
Two-lane root delay     2       final   +36   0     +10  1                      4f774bc `core_reset_repair.rst`_
Release 4.1, signoff    2       signoff +42   0     +10  1        0    8602     4f774bc `core_reset_repair.rst`_
Release 4.1, ECO 1      2       signoff +42   0     +10  1        0    8602     4f774bc `core_reset_repair.rst`_
Release 4.1, x4         4       signoff +77   0     +10  13       0    11564    4f774bc `core_reset_repair.rst`_
Release 4.1, x4 ECO 1   4       signoff +77   0     +10  13       0    11564    4f774bc `core_reset_repair.rst`_
Release 4.1, 1 GHz      4       signoff +79   0     +12  5        0    12050    4f774bc `core_reset_repair.rst`_
Release 4.1, compact    4       signoff +80   0     +11  0        0    11560    4f774bc `core_reset_repair.rst`_
Port gate, two lanes    2       final   +34   0     +10                         f21eb97 `core_reset_ports.rst`_
Two lanes, no root cell 2       final   +36   0     +10  1        0    8569     a541c51 `core_reset_ports.rst`_
x4 gated leaves first   4       final   +68   0     +9   1        0    11320    276370c `core_reset_ports.rst`_
Compact LVT root cell   4       final   +67   0     +10  1        0    11284    a541c51 `core_reset_ports.rst`_
1 GHz memories, leaves  4       final   +61   0     +11  4        0    11825    1297865 `core_reset_ports.rst`_
Release 4.2, signoff    2       signoff +51   0     +10  1        0    8583     1297865 `core_reset_ports.rst`_
Release 4.2, ECO 1      2       signoff +51   0     +10  1        0    8583     1297865 `core_reset_ports.rst`_
Release 4.2, x4         4       signoff +76   0     +9   1        0    11335    1297865 `core_reset_ports.rst`_
Release 4.2, x4 ECO 1   4       signoff +76   0     +9   1        0    11335    1297865 `core_reset_ports.rst`_
Release 4.2, 1 GHz      4       signoff +71   0     +10  4        0    11842    1297865 `core_reset_ports.rst`_
Release 4.2, compact    4       signoff +78   0     +10  1        0    11299    1297865 `core_reset_ports.rst`_
attr_ready latency      4 and 2 bench                                           6658f05 `attr_ready_latency.rst`_
======================= ======= ======= ===== ===== ==== ======== ==== ======== ======= ========================

The four-lane route rows were made on RTL that was still changing and stopped
at detailed routing, so their cell area is not comparable. The rows named x4
are the four-lane derivative ``shader_slice_x4``, whose area counts the
sign-off command's standard cells. The last row rebuilt the two-lane slice
with the derivative in the tree, and its final DEF is byte-equal to release
1.1's. The overflow and
router figures of the first two gated runs were not kept. The power baseline
of release 1.0, split by group on the workload and idle, is
`power_baseline.rst`_. The figures that the README gave for releases 1.0 and
1.1 and for the four-lane first pass are kept in `release_history.rst`_, and
those of release 2.0 in `release_2_0.rst`_. The ECO rows give the ECO
layout's own timing, and their overflow is the base's. The four-lane ECO 1
row of the first 2.1 run did not sign off: its slew at SS was 9 pins over the
limit. The data-side rows rebuilt only the ECO layouts, on the first run's
bases; the second release run rebuilt everything and gave the same final
DEFs. The rows named 1 GHz are the speed grade ``shader_slice_x4_1ghz``, at
1.00 ns: its trials are placements and a tree stage with estimated wires, and
the grid estimate ran the sign-off command's power and IR checks on release
2.1's four-lane database with the grade's currents. The placement trials row
gives the range of four placements tried against the first global route's
overflow, with the slack of the first; they ran with a placement option in a
scratch copy of 1570498 that was not committed. The release 3.0 run rebuilt the four
released configurations with release 2.1's final DEFs, so their rows stand.
The rows named Compact are ``shader_slice_x4_compact``, the four-lane slice in
the two-lane outline. Its feasibility rows are the first global route of the
first placement and of the adopted one; the other attempts are in the
record. The grid estimate ran the sign-off's power and IR checks on routed
builds of the adopted placement. The 1 GHz congestion try gave the grade the
compact's two fixes in a scratch copy of 3fef27d; it was not adopted, because
its own clock tree check failed, and the grade's layout stays release 3.0's.
The grade's Booth and texture pick proofs are in `x4_1ghz_proofs.rst`_.
The release 4.0 run rebuilt the five released configurations with release
3.0's final DEFs and signed the bases and ECO 1 databases off again with
equal figures, so their rows stand.
The rows named reset repair are every level laid out again with the
core-reset repair, which replaces all six released layouts; the root delay
row is the two-lane layout with the delay cell in front of its root buffer,
which the release 4.1 sign-off rows then took. A clean clone of 4f774bc
rebuilt all six final DEFs byte for byte.

.. _four_lane_congestion.rst: four_lane_congestion.rst
.. _four_lane_seeds.rst: four_lane_seeds.rst
.. _first_synthesis.rst: first_synthesis.rst
.. _first_placement.rst: first_placement.rst
.. _memory_pin_access.rst: memory_pin_access.rst
.. _first_layout_run.rst: first_layout_run.rst
.. _first_signoff.rst: first_signoff.rst
.. _second_signoff.rst: second_signoff.rst
.. _closure_review.rst: closure_review.rst
.. _release_1_0.rst: release_1_0.rst
.. _power_recovery.rst: power_recovery.rst
.. _release_1_1.rst: release_1_1.rst
.. _power_baseline.rst: power_baseline.rst
.. _four_lane_first_pass.rst: four_lane_first_pass.rst
.. _release_history.rst: release_history.rst
.. _release_2_0.rst: release_2_0.rst
.. _spare_cells.rst: spare_cells.rst
.. _eco1.rst: eco1.rst
.. _release_2_1.rst: release_2_1.rst
.. _x4_1ghz_trial.rst: x4_1ghz_trial.rst
.. _x4_1ghz_grid.rst: x4_1ghz_grid.rst
.. _x4_1ghz_first_pass.rst: x4_1ghz_first_pass.rst
.. _release_3_0.rst: release_3_0.rst
.. _x4_compact_feasibility.rst: x4_compact_feasibility.rst
.. _x4_compact_grid.rst: x4_compact_grid.rst
.. _core_reset_repair.rst: core_reset_repair.rst
.. _core_reset_ports.rst: core_reset_ports.rst
.. _x4_compact_first_pass.rst: x4_compact_first_pass.rst
.. _x4_compact_clock_tree.rst: x4_compact_clock_tree.rst
.. _x4_1ghz_congestion.rst: x4_1ghz_congestion.rst
.. _x4_1ghz_proofs.rst: x4_1ghz_proofs.rst
.. _release_4_0.rst: release_4_0.rst
.. _attr_ready_latency.rst: attr_ready_latency.rst

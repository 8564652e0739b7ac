Release 3.0
===========

Release 3.0 hands off the 1 GHz grade ``shader_slice_x4_1ghz`` beside the
four configurations of release 2.1 (``shader_slice``, ``shader_slice_eco1``,
``shader_slice_x4`` and ``shader_slice_x4_eco1``), which it rebuilds and
shows unchanged by their final DEFs. Its design history is in
``runs/x4_1ghz_trial.rst``, ``runs/x4_1ghz_grid.rst`` and
``runs/x4_1ghz_first_pass.rst``.

Closure
-------

The first full pass (``runs/x4_1ghz_first_pass.rst``) signed the grade off
with one own target missed: its first global route ends 8 tracks over the
router's reserve, single tracks on 7 M6 edges and one M4 edge, over the
scalar unit (x 29 um, y 92 to 99 um), the scheduler and configuration
registers (x 61 to 67 um, y 92 um), the staging memory (110, 110 um) and the
north edge (40, 121 um). The nets on those edges, as the congestion report
names them, include gated clock nets and data nets of the scalar unit and the
scheduler and the texture request data. Detailed routing ends with no
violation.

Four placements of the frozen netlist were taken through the tree and the
global-route stage on 7 threads each, with the grade's settings otherwise
unchanged:

================================================ ========== ============== ===========
Placement                                        Overflow   SS setup,      SS setup,
                                                 (tracks)   tree stage     global route
================================================ ========== ============== ===========
First pass (timing-driven, density 0.62)         8          +24.1 ps       +64.8 ps
Routability-driven                               8          +24.1 ps       +64.8 ps
Routability-driven, density 0.60                 5          -15.2 ps       +65.8 ps
Routability-driven, congestion target 0.95       8          +24.1 ps       +64.8 ps
Both, density 0.60                               7          -9.8 ps        +66.0 ps
================================================ ========== ============== ===========

At density 0.62 the routability mode gave the same placement: the placer's
route estimate put the top 1% of edges at 0.987 of its target, so it found
nothing to spread. A density of 0.60 spread the cells and moved the
overflow without clearing it. None met the target, so the release keeps
the recorded first pass's layout, and the miss stands in ``signoff/pending``
with these figures.

Release run (e9bec9a)
---------------------

The run began at 05:23 UTC on 2026-12-22 on a clean clone of commit e9bec9a,
with the lock beside it and an empty build folder, on the 15-core machine.
The patched copy of ECO 1 was made once. The grade's ``make flow`` and the
four-lane ``make flow eco1-synth`` ran side by side on 7 threads each; the
two-lane ``make flow eco1-synth`` followed the grade's flow on 7 threads,
beside ``make signoff TOP=shader_slice_x4_1ghz SIGNOFF_ARGS=--release`` on 8
cores, the only sign-off command of the run.

================================== ============== ==========
Part                               Ended (UTC)    Minutes
================================== ============== ==========
Grade: layout and views            05:36:36       13
Four lanes: base, ECO 1, views     05:38:55       16
Two lanes: base, ECO 1, views      05:49:31       11
Grade: sign-off, own checks        06:21:28       43
================================== ============== ==========

Final DEFs of this run (SHA-256). The four released configurations' are
byte-equal to those of release 2.1 (``runs/release_2_1.rst``), so their
sign-off was not run again, and the grade's is byte-equal to that of its
first full pass at 92644f3, whose sign-off run wrote the record::

  6d08796c62f9ae2a0aa492749f2a2de1543b58fd0c16bc3308c847dedb3c3832  build/flow/6_final.def
  48ddc0e0da6e16ba9c7a6fd544def3bff20d98514379ad2adc0ee945687dacba  build/eco1/layout/6_final.def
  df48bbf12b5994d754785d5e58e1e5a237b4f01a96df6d534d1f7bb5380a81a5  build/x4/flow/6_final.def
  9f793823b88ee4e057ddf99ea0d4210d38413ee4e528c2eba63835c07bd04207  build/x4/eco1/layout/6_final.def
  82c2c3c191e9602c57e1fe69c1dbace887d0ae0bd401f32d712002c5c86708fc  build/x4_1ghz/flow/6_final.def

Sign-off command
~~~~~~~~~~~~~~~~

``make signoff TOP=shader_slice_x4_1ghz SIGNOFF_ARGS=--release`` ended with
status 0, so the sign-off run and every own check and self-test passed. The
run compared every figure with the record of the first full pass
(seconds from the command's start)::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  equiv        6 of 6 items passed, 303 s
  PASS  lvs          7 of 7 items passed, 407 s
  PASS  electrical   13 of 13 items passed, 461 s
  PASS  slack        36 of 36 items passed, 490 s
  PASS  power        4 of 4 items passed, 1442 s
  PASS  ir           2 of 2 items passed, 1779 s
  PASS  rtl          7 of 7 items passed, 1804 s
          note: not a full proof: 2 of 54096 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 1842 s
          note: the deck ran on 56 of the die's 280 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 2059 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS shader_slice_x4_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of the first full pass: setup +69.6 ps at SS, hold
+28.3 ps at SS and +9.5 ps at FF, shift setup +924.7 ps, port skew 25.2 ps,
IR drop 1.48% on VDD (10.4 mV at a bank of lane 2) and 1.25% on VSS, 95.70 mW
on the workload at TT, 59,393 cells synthesized, 70,469 placed, 61.0%
utilization, 99.8% of lines and 99.6% of branches, 27 of 30 and 18 of 20
mutants caught.

Own checks
~~~~~~~~~~

=============================== ============================================================
Check                           Result
=============================== ============================================================
Clock tree                      pass: insertion 317.6 ps, skew 53.8 ps over all sinks and
                                the balanced ones, capture advance -6.9 ps
Clock tree self-test            2 of 2
Placed design, func and shift   pass
Floorplan, spares and scan      16 of 16
SLVT share and utilization      0.3% (226 cells), 61.0%
Four-state, RTL and netlist     6 of 6 on each
Scan shift, hand-off netlist    8 of 8 chains
Stall report                    pass: +339.1, +187.0 and +73.3 ps, no ready port at a gate
Stall report self-test          6 of 6
Ring load and self-test         pass (8,479 ring cycles), self-test pass
Views, 32 copies, both pitches  39 of 39, self-test 11 of 11
Lost issue slots, 32 seeds      no lost cycle (6 seeds at 16.01 to 16.04 with none),
                                self-test 8 of 8
=============================== ============================================================

The grade's views (GDS, LEF, Liberty at SS, TT and FF, netlist, SDC, SPEF,
insertion delays by port group and the scan chains) were written in this run
under the macro name ``shader_slice_x4_1ghz``, and the views check held every
one of them to that name.

Not run in this release: the sign-off of the four released configurations,
whose final DEFs are release 2.1's, and the scan shift of their bases' own
final netlists, which release 2.1's run covered by hand.

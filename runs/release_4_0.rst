Release 4.0
===========

Release 4.0 hands off the compact ``shader_slice_x4_compact``, the four-lane
slice at 800 MHz in the two-lane slice's outline and pins, beside the five
configurations of releases 2.1 and 3.0 (``shader_slice``,
``shader_slice_eco1``, ``shader_slice_x4``, ``shader_slice_x4_eco1`` and
``shader_slice_x4_1ghz``), which it rebuilds and shows unchanged by their
final DEFs. The compact's design history is in
``runs/x4_compact_feasibility.rst``, ``runs/x4_compact_grid.rst``,
``runs/x4_compact_first_pass.rst`` and ``runs/x4_compact_clock_tree.rst``.

Closure
-------

The first full pass (3fef27d) signed off with three own targets missed: the
own clock tree check's skew over the balanced sinks (57.7 ps against 55) and
the west and east port groups' mean insertion delays against the two-lane
slot's (19.5 and 11.6 ps early at SS, the west one 9.5 ps early at FF), which
the views check also failed on. The tree had buffered 164 gated nets only
after it was balanced, which left their 3,709 registers 22 ps late. With
every gated net buffered before the tree and RVT leaves for the early input
captures (7008b3c), the compact met every own target, and its sign-off was
recorded again on that build.

Release run (4a49fa0)
---------------------

The run began at 15:47 UTC on 2026-12-22 on a clean clone of commit 4a49fa0,
with the lock beside it and an empty build folder, on the 15-core machine
(``/var/cache/shader_slice/release_4_0.sh``, not committed). Each step ran
alone, layouts on 7 threads and sign-off on 12 cores:

================================== ============== ==========
Part                               Ended (UTC)    Minutes
================================== ============== ==========
Lock                               15:47:45       0
Two lanes: layouts, ECO synthesis  15:53:46       6
Four lanes: layouts, ECO synthesis 16:01:02       7
Grade: layout and views            16:06:39       6
Compact: layout and views          16:12:48       6
Compact: make signoff --release    16:29:26       17
Two lanes: make signoff --release  16:53:06       24
Four lanes: make signoff --release 17:26:46       34
Two-lane table, area, slot rate    17:27:14       1
================================== ============== ==========

Final DEFs of this run (SHA-256). The five released configurations' are
equal to those of ``runs/release_3_0.rst``, so their layouts are unchanged::

  6d08796c62f9ae2a0aa492749f2a2de1543b58fd0c16bc3308c847dedb3c3832  build/flow/6_final.def
  48ddc0e0da6e16ba9c7a6fd544def3bff20d98514379ad2adc0ee945687dacba  build/eco1/layout/6_final.def
  df48bbf12b5994d754785d5e58e1e5a237b4f01a96df6d534d1f7bb5380a81a5  build/x4/flow/6_final.def
  9f793823b88ee4e057ddf99ea0d4210d38413ee4e528c2eba63835c07bd04207  build/x4/eco1/layout/6_final.def
  82c2c3c191e9602c57e1fe69c1dbace887d0ae0bd401f32d712002c5c86708fc  build/x4_1ghz/flow/6_final.def
  81d1ec32d07666d5367b6fe3b879b499391a4a56f549e10b86bd9c1401bce7cf  build/x4_compact/flow/6_final.def

The compact's final DEF is equal to that of its recorded build at 7008b3c.
The grade's is release 3.0's, so its sign-off stands and was not run again.

Verdicts
--------

The sign-off command ran five times, one at a time, each with
``--release``::

  SIGNOFF PASS shader_slice_x4_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS shader_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS shader_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS shader_slice_x4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS shader_slice_x4_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every run was in both modes (func and shift) at SS, TT and FF, and every
figure equalled its record (20 of 20 for the compact, 19 of 19 for each base
and 20 of 20 for each ECO 1 database). ``make signoff
TOP=shader_slice_x4_compact SIGNOFF_ARGS=--release`` ended with status 0.

``make signoff`` of the two released levels ended with status 2 on one own
check: the stall report's self-test, whose gate-free case named
``ring_in_valid`` and expected its clock gate. Only ECO 1's ring node has that
gate, so on the bases' own layouts the case failed for another reason. The
self-test had not run on a released level since the case was added in release
3.0's work. Its case now looks for any ready port at a gate enable
(``tests/stall/selftest.sh``, committed after the run), and ``make
stall-paths-selftest`` with it on this run's layouts gave 6 of 6 at all four
levels (two lanes, four lanes, the grade and the compact). Every other own
check and self-test of both levels passed, among them the scan shift of each
base's own final netlist.

The compact's figures (SS unless named):

=================================== ======================================
Figure                              Value
=================================== ======================================
Setup, func                         +87.3 ps, collector operand to X1 product
Hold, func, SS and FF               +31.3 ps, +10.3 ps
Scan shift setup                    +998.6 ps
Port register skew                  26.6 ps
Power on the workload at TT         75.14 mW, leakage 1.3135 mW
Static drop, VDD and VSS            2.03%, 2.38%
Cells synthesized and placed        55,420 and 65,214
Cell area (sign-off) and            11,291 um2, 64.3%
utilization
Router violations, DRC, LVS         0, 0, clean
Cycles per quad, dependent issue    15.81, 7 cycles
Coverage, lines and branches        99.8%, 99.5%
Mutants, all and control            29 of 30, 20 of 20
=================================== ======================================

``make check-two-lane-table`` regenerated the compact's reference table from
this run's two-lane LEF and found it equal to the committed one. ``make
slot-rate TOP=shader_slice_x4_compact`` gave 34.10 cycles a quad at 236
cycles of texture latency against the two-lane slice's 37.31, 18.90 at 108
and 15.95 at 64.

Own checks of the compact
-------------------------

``make signoff TOP=shader_slice_x4_compact SIGNOFF_ARGS=--release`` ran the
own checks on the final layout after the sign-off command, and ended with
status 0:

========================================= ==================================================
Check                                     Result
========================================= ==================================================
Clock tree                                insertion 322.4 ps, skew 40.9 ps over all sinks and
                                          29.4 ps over the balanced sinks, capture advance
                                          -2.9 ps, pass; self-test 2 of 2
Port-group insertion against two lanes    SS 298.8, 296.0, 293.1 ps (two-lane 296.8, 296.3,
                                          294.1); FF 167.9, 168.6, 166.6 ps (168.8, 167.2,
                                          165.8); pass
Views check                               41 of 41 at 216.0 and 259.2 um by 172.8 um;
                                          self-test 15 of 15
Floorplan, spares and scan                17 of 17, with the two-lane pin and strap
                                          comparison (999 of 999); self-test 8 of 8
Spares                                    627 cells (0.96%), farthest logic cell 18.5 um
SLVT share                                0 cells
Placement checks, func and shift          pass
Four-state, RTL and netlist               6 of 6 and 6 of 6
Scan shift of the hand-off netlist        8 of 8 chains
Stall report and self-test                pass
Ring load and self-test                   8,479 against 16,671 ring cycles, pass
Lost slots, 32 seeds, and self-test       none lost, pass
========================================= ==================================================

Findings of the release 3.0 review
----------------------------------

- The grade's congestion: one attempt at the cause, the stacks from the M5
  straps to the M8 rows and the texture request port nets along the north
  edge, with the compact's two fixes, cleared the grade's first global route
  but failed its own clock tree check (65.5 ps of balanced skew against 55),
  so it was not adopted and the grade's layout is release 3.0's
  (``runs/x4_1ghz_congestion.rst``, and the grade's row in
  ``signoff/pending``).
- The grade's Booth rows are proved to add to the exact product by ``make
  booth-proof`` (about 4 s, in CI), whose self-test gets a counterexample from
  each of three mutated copies (``runs/x4_1ghz_proofs.rst``).
- The grade's texture pick is held equal to the four-lane pick at every
  output for 8 cycles after reset by ``make texture-pick-bmc``; 10 cycles and
  an unbounded search were undecided and count as no proof.
- The scan shift of each base's own final netlist ran in this run's ``make
  signoff`` of both released levels: 8 of 8 chains at each.

Open
----

- The grade's first global route still ends 8 tracks over the reserve
  (``signoff/pending``).
- The compact's standard-cell area classes were cut only where the planned
  tree cut them (clock gates' upsizing, scan hop buffers); its port delay
  cells (402) and functional hold buffers (1,927) rose with the captures now
  clocked at the mean, and no other cause was worked on.
- The compact's clean first global route and its port-group means were each
  measured on one placement.
- The grade's texture pick is proved equal only for 8 cycles after reset.
- The four-lane texture bound of the plan is optimistic: 16 cycles a quad
  hold only up to about 64 cycles of latency.

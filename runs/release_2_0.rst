Release 2.0
===========

Release 2.0 signs off both levels of the slice from one clean run: the
two-lane ``shader_slice`` and the four-lane derivative ``shader_slice_x4``.
The run began on a clean clone of commit f8bebac, with the lock beside it and
an empty build folder, on a 15-core machine, at 13:53 UTC on 2026-12-21:

::

  make signoff SIGNOFF_ARGS=--release                       # two lanes
  make flow TOP=shader_slice_x4                             # beside it
  make signoff TOP=shader_slice_x4 SIGNOFF_ARGS=--release   # after both

The two-lane ``make signoff`` and the four-lane ``make flow`` ran side by side
on 8 threads each. The four-lane ``make signoff`` started once both had ended,
found its layout up to date and ran the sign-off command and the own checks on
it, so that only one sign-off command ran at a time. Every stage of both
layouts was built in this run.

================================ ====================== ==========
Part                             Ended (UTC)            Minutes
================================ ====================== ==========
Two lanes: flow, sign-off, own   14:33:35               40
Four lanes: flow to GDS          14:09:21               16
Four lanes: sign-off, own checks 15:13:00               40
Whole run                                               80
================================ ====================== ==========

With ``--release`` the sign-off command applies the release bars, under which
nothing may stand open, and compares the main figures with
``runs/signoff.csv``: the two-lane record of the closure run at 2d151a2 and
the four-lane record of the run at 10cf5a1. Every recorded figure came out
equal, and the pictures that ``make picture`` drew in this run are byte-equal
to those in ``doc/``, drawn from the record layouts. The record runs' build
folders were not kept on this machine, so the final DEFs were not compared
byte for byte; their SHA-256 sums, for later runs to compare, are
``2bcf01a7...bfbee7`` at two lanes and ``0cd9d08b...7024f2`` at four (in
full below). The commit that
holds this record changes only ``runs/`` and the README, so its design inputs
are those of the run.

Final DEFs of this run::

  2bcf01a77e9805672ba2a9551fe34412fa9dd89e4de88492c26df17381bfbee7  build/flow/6_final.def
  0cd9d08bf18b311e2d201d3b7975ae78172e2824d58d21c2126cab5ba97024f2  build/x4/flow/6_final.def

Sign-off command
----------------

Two lanes (check times are seconds from the command's start)::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  equiv        6 of 6 items passed, 290 s
  PASS  slack        36 of 36 items passed, 323 s
  PASS  bench        16 of 16 items passed, 824 s
  PASS  ir           2 of 2 items passed, 1288 s
          pass drop/VDD: 2.103 % (at most 3), 14.7 mV
          pass drop/VSS: 2.6329 % (at most 3), 18.4 mV
  PASS  drc          3 of 3 items passed, 1312 s
          note: the deck ran on 50 of the die's 247 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1398 s
  PASS  rtl          7 of 7 items passed, 1448 s
          note: not a full proof: 102 of 40361 compare points rest on 20000
                random cycles (g_lane[0].u_lane.u_fma.x1_product[10], ...)
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS shader_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Four lanes::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  equiv        6 of 6 items passed, 433 s
  PASS  bench        16 of 16 items passed, 464 s
  PASS  slack        36 of 36 items passed, 581 s
  PASS  ir           2 of 2 items passed, 1730 s
          pass drop/VDD: 1.8573 % (at most 3), 13 mV
          pass drop/VSS: 2.6859 % (at most 3), 18.8 mV
  PASS  rtl          7 of 7 items passed, 1784 s
          note: not a full proof: 225 of 53240 compare points rest on 20000
                random cycles (u_slice.u_texture.u_staging.u_macro/raddr_in[0], ...)
  PASS  drc          3 of 3 items passed, 1954 s
          note: the deck ran on 56 of the die's 280 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 2026 s
          note: survivor 1 (all): rtl/texture_unit.sv:250: the value after
                'for (int s = 0; s < SLOTS; s++)' inverted, in the logic of
                u_slice.u_texture.g_oldest_first.slot_age
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS shader_slice_x4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check of both runs (placement, size, structure, grid, design,
coverage, electrical, parasitics, corners, lvs, crossings, routing, power,
macros, exceptions, constrained, clocks, sdc, gatesim) passed as well. The
four-lane goals hold the die area at 25,969 um2 between the locked 25,940 and
26,000, the cycles per quad at 15.81 against 16, the dependent issue distance
at 7 against 9 and the lanes at 4.

Figures
-------

Every figure below equals its record's. Slacks are the sign-off command's in
the functional mode unless the row says shift.

==================================== ================ ================
Figure                               Two lanes        Four lanes
==================================== ================ ================
Setup at SS                          +63.6 ps         +78.9 ps
Hold at SS and FF                    +30.0, +10.3 ps  +24.8, +9.8 ps
Shift setup at SS                    +948.7 ps        +898.6 ps
Port register skew at SS             43.4 ps          29.7 ps
Static drop, VDD and VSS             2.10%, 2.63%     1.86%, 2.69%
Power on the workload at TT          69.91 mW         76.03 mW
Memories, leakage (within the total) 61.80, 1.31 mW   61.89, 1.32 mW
Cells synthesized and placed         40,721, 49,804   55,403, 65,592
Standard cell area                   8,659.9 um2      11,475.9 um2
Die area                             23,474 um2       25,969 um2
Final utilization                    52.4%            58.7%
Wire length                          406,415 um       526,006 um
Router violations                    0                0
Timed endpoints                      68,626           90,226
Cycles per quad (bench)              31.75            15.81
Dependent issue distance             8 cycles         7 cycles
==================================== ================ ================

Global routing of the four-lane layout ended its first route with one track
over the router's reserve on one gcell edge of M6 (within the real capacity),
and the repair's incremental route left none: the router reports an overflow
that an incremental route leaves (as it does at two lanes, where 93 tracks
stayed over the reserve), and at four lanes it reported none. The tightest
area read 99%. The two-lane layout's first route ended 118 tracks over the
reserve, as released in 1.1.

Own checks
----------

All passed on the same layouts, at both levels unless a level is named:

- the clock tree at SS: at two lanes insertion delay 324.5 ps, skew over all
  sinks 79.0 ps and over the balanced sinks 53.9 ps (limits 350, 80 and 80);
  at four lanes 332.5 ps, 52.2 ps and 52.2 ps (limits 350, 80 and 55) with a
  capture advance of -4.1 ps (limit 20); no clock net reaching registers
  without a buffer. Its self-test passed 2 of 2 at each level: the check
  failed on a gated branch stripped of its buffers and on early captures fed
  two levels further up;
- the placed design in both modes;
- the floorplan and scan check, 14 of 14 at each level (47.5% and 52.4% at
  two lanes, 53.7% and 58.7% at four; the four-lane staging memory's top
  5.42 um below the north edge, its 5.4 um channel);
- the SLVT share (0 of 49,804 cells and 0 of 65,592) and the final
  utilization;
- the four-state check on the RTL and on the synthesized netlist, 6 of 6
  each;
- the scan shift through all eight chains of the hand-off netlist: 1,807 to
  1,808 flops a core chain at two lanes and 2,420 to 2,421 at four, and 145 on
  ``ring_clk``;
- the stall report at SS: at two lanes part 1 worst +848.9 ps over 5 copies,
  part 2 +248.9 ps over 307 gates, part 3 +119.4 ps; at four lanes +684.1 ps
  over 7 copies, +249.3 ps over 354 gates and +114.1 ps; no exception on the
  stall paths; its self-test 5 of 5 at each level;
- the views check, 20 of 20 at two lanes and 31 of 31 at four (the
  recommended pitch of 259.2 um by 172.8 um and the smallest of 216.0 um by
  172.8 um), and its self-test, 4 of 4 and 5 of 5 (the four-lane one with the
  narrow column channel);
- at four lanes, the lost-slot check of the workload on texture-latency seeds
  1 to 32: no issue cycle lost in any window; 26 seeds at or under 16.00
  cycles a quad and six (8, 10, 11, 18, 22 and 24) at 16.01 to 16.04 with no
  lost cycle, which the check reports and passes. Its self-test passed 8 of
  8: with the oldest-first order in place of the turn grant it failed for
  lost slots on seeds 4, 8, 11, 17, 19, 22, 25, 28, 30 and 32, and each bad
  log case failed as it should.

Hold buffers by class (``flow/hold_buffers.tcl``): at two lanes 982 scan hop,
592 port, 203 memory pin and 1,459 functional, 3,236 in all; at four lanes
767, 28, 129 and 2,062, 2,986 in all.

Views check at four lanes
-------------------------

``make check-views TOP=shader_slice_x4`` placed the 32 copies in R0, 8
columns by 4 rows, at the recommended 259.2 um by 172.8 um, with a column
channel of 62.91 um against the 44.21 um that the pin groups and three other
copies' export buses need, and a row channel of 40.50 um against 13.14 um.
Every M8 and M9 strap lay on its net's track and every copy saw the analysed
15 VDD and 15 VSS feed points. OpenSTA read 1,768 timing groups of each
model, one session a corner, and timed 2,150 pins:

============================ ============ ============ ===========================================
Class                        SS setup     FF hold      Wire of the longest bit
============================ ============ ============ ===========================================
Ring hop to the next row     +4470.3 ps   +108.2 ps    198.6 um, 34.1 fF, 65.3 ps lumped RC
Ring hop along a row         +4419.5 ps   +138.8 ps    345.9 um, 64.0 fF, 221.9 ps lumped RC
Export path to the array     +127.0 ps    +44.2 ps     at the budget of the constraints
Texture path to the array    +184.3 ps    +41.1 ps     at the budget of the constraints
============================ ============ ============ ===========================================

The neighbour registers were clocked at the mean arrival of the slice's port
registers (260.1 ps at SS, 150.4 ps at FF). At the smallest pitch the same
classes passed, with a column channel of 19.71 um against 18.43 um. The
two-lane views check gave the figures of release 1.1.

Not checked
-----------

- The DRC deck ran on 50 of 247 windows at two lanes and 56 of 280 at four,
  as the command samples them, and took the memories as their LEF pins; LVS
  did the same, since the kit has no layout of them.
- The memories' timing rests on a typical-only Liberty derated by 10%, and
  their power on the specification's figures, so the slack at their pins,
  the power and the drop are estimates.
- Sign-off's equivalence leaves 102 compare points at two lanes and 225 at
  four on 20,000 random cycles. The project's own equivalence run
  (``make equiv``) is not part of ``make signoff``. Run after it on this
  run's build folder, ``make equiv TOP=shader_slice_x4`` proved the
  four-lane placed netlist equal to the RTL (EQUIVALENT, checked
  certificate, 41 s); at two lanes CI proves the placed netlist on the
  release commit.
- One mutant of the four-lane RTL survives (29 of 30), the reset value of a
  FETCH age, which no test can reach; see the README's known weaknesses.
- The timing models carry the functional mode only; the views check models
  each ring hop by its load and a lumped RC delay, not by extracted wires,
  and its channel widths rest on a routing model that no array route has
  confirmed.
- The lost-slot monitor reads the scheduler inside the RTL, so it runs in the
  project's own check, not in the signed-off bench.

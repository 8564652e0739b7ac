Release 2.1
===========

Release 2.1 covers four configurations: the two-lane base ``shader_slice``
and its ECO 1 ``shader_slice_eco1``, and the four-lane base
``shader_slice_x4`` and its ECO 1 ``shader_slice_x4_eco1``. The ECO databases
are the hand-off. All four are signed off in the second release run, at
commit 3e4255c. The first release run, at 84c4145, signed off three of them
and failed the four-lane ECO on slew; it is described at the end.

Second release run (3e4255c)
----------------------------

The run began at 23:16 UTC on 2026-12-21 on a clean clone of commit 3e4255c,
with the lock beside it and an empty build folder, on the 15-core machine.
3e4255c differs from 84c4145 in the ECO's edit script (the data-side rule,
``runs/eco1.rst``), the ECO's final script (it stops on a limit violation),
the floorplan check's tolerances, ``make -k`` for the own checks, the record
and documents; no input of the bases changed. The patched copy of ECO 1 was
made once, the two levels' ``make flow eco1-synth`` ran side by side on 7
threads each, and the two-lane ``make signoff SIGNOFF_ARGS=--release``
(8 cores) started when its flow ended, beside the four-lane flow; the
four-lane ``make signoff TOP=shader_slice_x4 SIGNOFF_ARGS=--release``
(14 cores) followed alone, so one sign-off command ran at a time.

================================== ============== ==========
Part                               Ended (UTC)    Minutes
================================== ============== ==========
Two lanes: base, ECO 1, views      23:28:05       11
Four lanes: base, ECO 1, views     23:31:02       14
Two lanes: sign-off, own checks    00:17:07       49
Four lanes: sign-off, own checks   01:16:36       59
================================== ============== ==========

Final DEFs of this run (SHA-256). The bases' are byte-equal to those of the
first release run, and the ECOs' to the ECO layouts rebuilt on the first
run's bases at 245becc, from which the ECOs' record was written::

  6d08796c62f9ae2a0aa492749f2a2de1543b58fd0c16bc3308c847dedb3c3832  build/flow/6_final.def
  48ddc0e0da6e16ba9c7a6fd544def3bff20d98514379ad2adc0ee945687dacba  build/eco1/layout/6_final.def
  df48bbf12b5994d754785d5e58e1e5a237b4f01a96df6d534d1f7bb5380a81a5  build/x4/flow/6_final.def
  9f793823b88ee4e057ddf99ea0d4210d38413ee4e528c2eba63835c07bd04207  build/x4/eco1/layout/6_final.def

The pictures that ``make picture`` drew in this run are byte-equal to those
in ``doc/`` and ``doc/x4/``.

Record
~~~~~~

The sign-off command writes no record in a release run. The bases' record
rows are those of the first release run's record (commits 6f1606b and
a1eb825), and the ECOs' rows were written again by two partial runs on the
first run's build after the ECO layouts were rebuilt at 245becc (``--only
bench,size,placement,routing,power,slack,constrained,exceptions,goals,
frozen,electrical --record``, 6 cores each, side by side), committed as
3e4255c: they changed only in wire length (404,300 and 535,824 um) and power
(69.9714 and 76.4696 mW). In that four-lane partial run the electrical check
passed on slew and failed only because the two rows of ``signoff/pending``
no longer matched a failure; 3e4255c removed them. This run compared every
figure with that record.

Sign-off command
~~~~~~~~~~~~~~~~

Two lanes, base (seconds from the command's start)::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  equiv        6 of 6 items passed, 272 s
  PASS  electrical   13 of 13 items passed, 344 s
  PASS  slack        36 of 36 items passed, 348 s
  PASS  drc          3 of 3 items passed, 1202 s
          note: the deck ran on 50 of the die's 247 windows; --seed draws others
  PASS  ir           2 of 2 items passed, 1318 s
          pass drop/VDD: 2.3679 % (at most 3), 16.6 mV
          pass drop/VSS: 2.84 % (at most 3), 19.9 mV
  PASS  rtl          7 of 7 items passed, 1580 s
          note: not a full proof: 105 of 40381 compare points rest on 20000 random cycles
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS shader_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Two lanes, ECO 1::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  electrical   13 of 13 items passed, 281 s
  PASS  slack        36 of 36 items passed, 293 s
  PASS  frozen       16 of 16 items passed, 296 s
  PASS  equiv        6 of 6 items passed, 606 s
  PASS  ir           2 of 2 items passed, 997 s
          pass drop/VDD: 2.3677 % (at most 3), 16.6 mV
          pass drop/VSS: 2.84 % (at most 3), 19.9 mV
  PASS  drc          3 of 3 items passed, 1141 s
  PASS  rtl          7 of 7 items passed, 1197 s
          note: not a full proof: 532 of 40801 compare points rest on 20000 random cycles
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS shader_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Four lanes, base::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  equiv        6 of 6 items passed, 374 s
  PASS  electrical   13 of 13 items passed, 456 s
  PASS  slack        36 of 36 items passed, 471 s
  PASS  drc          3 of 3 items passed, 1069 s
          note: the deck ran on 56 of the die's 280 windows; --seed draws others
  PASS  ir           2 of 2 items passed, 1170 s
          pass drop/VDD: 1.8601 % (at most 3), 13 mV
          pass drop/VSS: 2.691 % (at most 3), 18.8 mV
  PASS  rtl          7 of 7 items passed, 1571 s
          note: not a full proof: 182 of 53267 compare points rest on 20000 random cycles
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS shader_slice_x4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Four lanes, ECO 1::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  electrical   13 of 13 items passed, 389 s
  PASS  slack        36 of 36 items passed, 403 s
  PASS  frozen       16 of 16 items passed, 437 s
  PASS  equiv        6 of 6 items passed, 490 s
  PASS  drc          3 of 3 items passed, 989 s
  PASS  ir           2 of 2 items passed, 1080 s
          pass drop/VDD: 1.8601 % (at most 3), 13 mV
          pass drop/VSS: 2.691 % (at most 3), 18.8 mV
  PASS  rtl          7 of 7 items passed, 1675 s
          note: not a full proof: 621 of 53699 compare points rest on 20000 random cycles
  PASS  goals        11 of 11 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS shader_slice_x4_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The random compare points of the four-lane base's rtl check came to 182 in
this run and 216 in the first, on the same netlists: the count follows the
check's own search, not the design.

Figures
~~~~~~~

The sign-off command's figures of this run. The README's target table gives
the ECO databases; the bases are here beside them.

=================================== ========== ========== ========== ==========
Figure (sign-off)                   Two lanes  Two lanes, Four lanes Four lanes,
                                    base       ECO 1      base       ECO 1
=================================== ========== ========== ========== ==========
Setup, func at SS, ps               +74.1      +74.1      +82.8      +82.8
Hold, func at SS and FF, ps         +30.8,     +30.8,     +28.4,     +28.4,
                                    +10.0      +10.0      +10.0      +10.0
Setup, shift at SS, ps              +910.4     +907.6     +828.8     +826.6
Port register skew, func at SS, ps  28.3       28.3       26.5       26.4
Static drop VDD, VSS, %             2.37, 2.84 2.37, 2.84 1.86, 2.69 1.86, 2.69
Power at TT, mW                     69.96      69.97      76.46      76.47
Leakage at TT, mW                   1.31       1.31       1.31       1.31
Cells synthesized                   40,721     40,504     55,403     55,333
Cells placed                        49,582     49,582     67,117     67,117
Utilization, %                      52.4       52.4       59.4       59.4
Wire length, um                     401,555    404,300    533,120    535,824
Ring stage, ring cycles a slice     --         1          --         1
Cells added, removed, moved,        --         0, 0, 0,   --         0, 0, 0,
resized                                        0                     0
Nets rerouted                       --         154        --         155
=================================== ========== ========== ========== ==========

The bases' bench reads 31.75 and 15.81 cycles a quad, as the ECOs'; coverage,
mutants and the other bench figures are those of the README's table.

Own checks
~~~~~~~~~~

Every own check and self-test of ``make signoff`` passed at both levels, and
both ``make signoff`` commands ended with status 0:

=============================================== ======================== ========================
Check                                           Two lanes                Four lanes
=============================================== ======================== ========================
Clock tree at SS: insertion, skew all, balanced 335.0, 70.6, 70.6 ps     341.4, 46.2, 46.2 ps
Capture advance ahead of balanced sinks         -16.2 ps                 -2.2 ps
Floorplan, spares and scan targets              16 of 16                 16 of 16
Spare share, farthest logic cell from an island 1.03%, 19.6 um           0.93%, 27.9 um
Scan shift, hand-off (ECO 1) netlist            8 of 8                   8 of 8
Views placed and timed as 32 copies             20 of 20                 31 of 31
Ring load, ECO 1 and base node                  8,479 and 16,671 cycles  the same
ECO reset tests, RTL and final netlist          4 of 4, self-test passed 4 of 4, self-test passed
Lost issue cycles, 32 seeds                     --                       none (26 pass, 6 read
                                                                         16.01 to 16.04 with no
                                                                         lost cycle)
=============================================== ======================== ========================

The scan shift of the bases' own final netlists is not part of ``make
signoff``, whose scan shift runs the hand-off netlist, which is ECO 1's. It
was run by hand on this build after the run, as in the first release run, on
netlists written from the bases' final databases (``write_verilog`` without
taps, fill and decap cells), with ``make scan-sim SCAN_NETLIST=...
SCAN_CHAINS=build/flow/scan_chains.txt`` (``build/x4/flow`` at four lanes):
8 of 8 chains shifted at both levels.

``make eco1-ring-timing`` and the project's ``make equiv`` of the ECOs'
final netlists are not part of ``make signoff``; their runs on this build
are in ``runs/eco1.rst``.

First release run (84c4145)
---------------------------

The first run began at 19:11 UTC on 2026-12-21 on a clean clone of commit
84c4145, built both levels from an empty build folder in 16 and 19 minutes,
and ran the release sign-off of each level on that build at the commits that
added the record (6f1606b, two lanes, 20:13 to 21:03; a1eb825, four lanes,
21:03 to 22:10). Its first ``make signoff SIGNOFF_ARGS="--release --record"``
stopped at once (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), and its own checks caught two
faults of the floorplan check itself, fixed in f200a6c without touching any
layout input; the record was then written by four partial runs on that build.
It ended with ``SIGNOFF PASS`` for ``shader_slice`` (29), ``shader_slice_eco1``
(30) and ``shader_slice_x4`` (29), and::

  FAIL  electrical   11 of 13 items passed, 468 s
          fail slew/func/SS: 9 pins over; worst spare_11_2_INVx4/A 0.3337 ns (at most 0.32),
               u_slice.u_ring_node.in_data[30]$_DFF_P_/D 0.3307 ns (at most 0.32)
          fail slew/shift/SS: 9 pins over; the same pins
  SIGNOFF FAIL shader_slice_x4_eco1 (not signed off): 29 passed; failed: electrical

The nine pins lay on two nets. The port captures of the ring data bits are
padded with delay cells (``porthold7345``, ``porthold7346``), whose outputs
drove the flops' data nets, and the ECO hung on these nets a 58 um wire to
``spare_11_2_INVx4`` and a 43 um wire to the four joined inputs of
``spare_07_11_OAI22x1``. The fix (245becc) hangs a spare on the net ahead of
such a delay cell, and the ECO's final script now fails on any slew,
capacitance or fanout violation, as it did on that layout (15 at SS in the
layout's own timing). Every own check and self-test of that run passed at
both levels; its final DEFs were::

  6d08796c62f9ae2a0aa492749f2a2de1543b58fd0c16bc3308c847dedb3c3832  build/flow/6_final.def
  f20a0dd137c20912c51ad80dfa12b20f9c6dc084b4a7ba2b4086d24b0c7f2832  build/eco1/layout/6_final.def
  df48bbf12b5994d754785d5e58e1e5a237b4f01a96df6d534d1f7bb5380a81a5  build/x4/flow/6_final.def
  c4581992060f916dcd76e1a5424ab07dc6549bee92e2f13a4e835316f6a02f4b  build/x4/eco1/layout/6_final.def

Release 2.1
===========

Release 2.1 covers four configurations: the two-lane base ``shader_slice``
and its ECO 1 ``shader_slice_eco1``, and the four-lane base
``shader_slice_x4`` and its ECO 1 ``shader_slice_x4_eco1``. The ECO databases
are the hand-off. Three are signed off; ``shader_slice_x4_eco1`` failed the
electrical check on slew (below) and stands in ``signoff/pending``.

Run
---

The run began at 19:11 UTC on 2026-12-21 on a clean clone of commit 84c4145,
with the lock beside it and an empty build folder, on the 15-core machine.
The patched copy of ECO 1 was made once, and the two levels' ``make flow
eco1-synth`` ran side by side on 7 threads each, building every stage of both
bases, both ECO layouts and both ECO syntheses:

================================ ====================== ==========
Part                             Ended (UTC)            Minutes
================================ ====================== ==========
Two lanes: base, ECO 1, views    19:27:56               16
Four lanes: base, ECO 1, views   19:30:22               19
================================ ====================== ==========

The two-lane ``make signoff SIGNOFF_ARGS="--release --record"`` that followed
stopped at once: the sign-off command refuses to write the record in a
release run (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), and the new bases and the ECOs had
no record yet. Its own checks ran and the floorplan check failed on two
faults of the check itself (a memory placed 4 nm above its channel's edge by
pin-track rounding, and a spare flip-flop resized by timing repair), which
f200a6c fixed without touching any layout input.

The record was then written by partial runs on the same build, one for each
configuration (``--only bench,size,placement,routing,power,slack,constrained,
exceptions,goals,frozen --record``), and committed as 6f1606b (two lanes) and
a1eb825 (four lanes). The clone was moved to each of these for its level,
whose changes to 84c4145 are the
record, the floorplan check, ``make -k`` for the own checks and documents, so
every stage of the build stayed up to date, and the release runs followed, one
sign-off command at a time, at 12 cores:

================================== ============== ============== ==========
Part                               Commit         Ended (UTC)    Minutes
================================== ============== ============== ==========
Record, four partial runs          84c4145        20:23          51
Two lanes: base, ECO 1, own checks 6f1606b        21:03:16       50
Four lanes: base, ECO 1, own       a1eb825        22:10:12       67
================================== ============== ============== ==========

The four record runs ran side by side on 4 cores each, beside a CI run.

Final DEFs of this run (SHA-256)::

  6d08796c62f9ae2a0aa492749f2a2de1543b58fd0c16bc3308c847dedb3c3832  build/flow/6_final.def
  f20a0dd137c20912c51ad80dfa12b20f9c6dc084b4a7ba2b4086d24b0c7f2832  build/eco1/layout/6_final.def
  df48bbf12b5994d754785d5e58e1e5a237b4f01a96df6d534d1f7bb5380a81a5  build/x4/flow/6_final.def
  c4581992060f916dcd76e1a5424ab07dc6549bee92e2f13a4e835316f6a02f4b  build/x4/eco1/layout/6_final.def

Sign-off command
----------------

Two lanes, base (seconds from the command's start)::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  equiv        6 of 6 items passed, 322 s
  PASS  slack        36 of 36 items passed, 362 s
  PASS  lvs          7 of 7 items passed, 579 s
  PASS  ir           2 of 2 items passed, 1094 s
          pass drop/VDD: 2.3679 % (at most 3), 16.6 mV
          pass drop/VSS: 2.84 % (at most 3), 19.9 mV
  PASS  drc          3 of 3 items passed, 1109 s
          note: the deck ran on 50 of the die's 247 windows; --seed draws others
  PASS  rtl          7 of 7 items passed, 1398 s
          note: not a full proof: 105 of 40381 compare points rest on 20000 random cycles
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS shader_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Two lanes, ECO 1::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  slack        36 of 36 items passed, 310 s
  PASS  frozen       16 of 16 items passed, 351 s
  PASS  lvs          7 of 7 items passed, 531 s
  PASS  equiv        6 of 6 items passed, 608 s
  PASS  ir           2 of 2 items passed, 919 s
  PASS  drc          3 of 3 items passed, 956 s
  PASS  rtl          7 of 7 items passed, 1360 s
          note: not a full proof: 532 of 40801 compare points rest on 20000 random cycles
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS shader_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Four lanes, base::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  slack        36 of 36 items passed, 531 s
  PASS  lvs          7 of 7 items passed, 726 s
  PASS  drc          3 of 3 items passed, 1452 s
          note: the deck ran on 56 of the die's 280 windows; --seed draws others
  PASS  equiv        6 of 6 items passed, 470 s
  PASS  ir           2 of 2 items passed, 1611 s
          pass drop/VDD: 1.8601 % (at most 3), 13 mV
          pass drop/VSS: 2.691 % (at most 3), 18.8 mV
  PASS  rtl          7 of 7 items passed, 2184 s
          note: not a full proof: 216 of 53267 compare points rest on 20000 random cycles
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS shader_slice_x4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Four lanes, ECO 1::

  PASS  lock         3 of 3 items passed, 1 s
  FAIL  electrical   11 of 13 items passed, 468 s
          fail slew/func/SS: 9 pins over; worst spare_11_2_INVx4/A 0.3337 ns (at most 0.32),
               u_slice.u_ring_node.in_data[30]$_DFF_P_/D 0.3307 ns (at most 0.32)
          fail slew/shift/SS: 9 pins over; the same pins
  PASS  slack        36 of 36 items passed, 480 s
  PASS  frozen       16 of 16 items passed, 514 s
  PASS  lvs          7 of 7 items passed, 778 s
  PASS  equiv        6 of 6 items passed, 1024 s
  PASS  drc          3 of 3 items passed, 1297 s
  PASS  ir           2 of 2 items passed, 1306 s
  PASS  rtl          7 of 7 items passed, 1556 s
          note: not a full proof: 621 of 53699 compare points rest on 20000 random cycles
  PASS  goals        11 of 11 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL shader_slice_x4_eco1 (not signed off): 29 passed; failed: electrical

The nine pins over the limit lie on two nets. The port captures of the ring
data bits are padded with delay cells (``porthold7345``, ``porthold7346``),
whose outputs drive the flops' data nets, and the ECO hung on these nets a
58 um wire to ``spare_11_2_INVx4`` and a 43 um wire to the four joined inputs
of ``spare_07_11_OAI22x1``. The edit script weighs a spare's distance to the
flop and to its loads alike; weighing the data net's driver alone, and
preferring one-input spares on nets that a delay cell drives, keeps these
wires short. That changes the ECO layout and needs another release run, which
did not fit in this session.

Own checks
----------

Every own check and self-test of ``make signoff`` passed at both levels (the
four-lane ``make signoff`` still failed, on the ECO's sign-off verdict):

=============================================== ======================== ========================
Check                                           Two lanes                Four lanes
=============================================== ======================== ========================
Clock tree at SS: insertion, skew all, balanced 335.0, 70.6, 70.6 ps     341.4, 46.2, 46.2 ps
Floorplan, spares and scan targets              16 of 16                 16 of 16
Spare share, farthest logic cell from an island 1.03%, 19.6 um           0.93%, 27.9 um
Scan shift, hand-off (ECO 1) netlist            8 of 8                   8 of 8
Scan shift, base netlist (run by hand)          8 of 8                   8 of 8
Views placed and timed as 32 copies             20 of 20                 31 of 31
Ring load, ECO 1 and base node                  8,479 and 16,671 cycles  the same
ECO reset tests, RTL and final netlist          4 of 4, self-test passed 4 of 4, self-test passed
Lost issue cycles, 32 seeds                     --                       none
=============================================== ======================== ========================

The scan shift of the bases' own final netlists is not part of ``make
signoff``, whose scan shift runs the hand-off netlist, which is ECO 1's. It
was run by hand on the release build, on netlists written from the bases'
final databases (``write_verilog`` without taps and fill), with
``make scan-sim SCAN_NETLIST=... SCAN_CHAINS=build/flow/scan_chains.txt``.

Four-lane workload over texture-latency seeds
=============================================

At four lanes a vector instruction holds the lanes for one slot of 4 cycles,
so a 16-instruction program exports a quad every 16 cycles when no slot goes
unused. This record counts the issue cycles that the workload leaves unused in
the bench's steady window on texture-latency seeds 1 to 32, traces the ones it
found and describes the fix. Seeds 33 to 48 were kept out of the work on the
fix and run only to check it. The runs were built with Verilator 5.046. The
run before the fix used commit 516743f with the bench files listed under
Files, and the run after it used the same state with the RTL and script
changes listed there.

Counting lost slots
-------------------

The workload figure ``cycles_per_quad`` divides the cycles between the exports
of quads 32 and 480 (of 512) by the 448 quads between them. The four-lane
bench publishes these two cycle numbers in ``check_workload``, after the
figures are printed, and waits one cycle before its own checks. The issue
monitor (``tests/x4/issue_monitor.sv``) is bound into the bench only by
``tests/x4/lost_slots.sh``. It reads the scheduler by hierarchical name and
classifies every cycle at the falling clock edge:

================================== ==========================================================================
Term                               Signals below ``dut.u_slice.u_scheduler``
================================== ==========================================================================
Vector issue                       ``any_vector``
Lanes move on                      ``any_vector``, or ``pipe_hold`` low with ``slot_ended`` low
Vector instruction at a wave head  ``g_slot[w].u_slot``: ``running``, ``entry_count`` not 0, ``head_vector``,
                                   ``end_issued`` low
Lost cycle                         the lanes do not move on while some wave holds a vector instruction at
                                   its head, ready or not, with ``pipe_hold`` high or low
================================== ==========================================================================

A wave that has issued its end EXPORT can keep a stale word in its buffer,
which is why ``end_issued`` is part of the head test. A lost slot is 4 lost
cycles. The monitor prints ``FIGURE lost_vector_slots`` and ``FIGURE
lost_issue_cycles`` for the window, and the same count from the first to the
last vector issue for information. Any lost cycle in the window fails the run
with ``$error`` and a ``BENCH FAIL`` line. On every seed the window held
4 cycles per vector issue plus the lost cycles, to within one cycle where a
slot straddles an edge.

You run the seeds and the self-test from the repository root::

    bash tests/x4/lost_slots.sh BUILD_DIR
    bash tests/x4/lost_slots.sh --selftest BUILD_DIR

``SEEDS="1 5 9"`` picks other seeds. Each call builds once and takes under a
minute.

The bench's own rate check (more than 16.00 cycles a quad fails) also fires on
seeds that lose no cycle, because the window alone moves the figure (see
Spread of the figure). The script gives such a seed the verdict ``rate above
16.00, no lost slot``, counts it in its summary line and does not fail for it.
It does so only when the log holds every figure, the lost cycles are 0, and
the one ``BENCH FAIL`` line follows the bench's message ``the workload takes
X cycles a quad, more than 16.00`` for the printed figure, with no other error
line. Any other failure, a missing figure or an unreadable log fails the
script, and so does the rate check on seed 1, the seed that sign-off reads.

Before the fix
--------------

Ten of the 32 seeds lose 31 cycles (7.75 slots) between them, at most 6 on one
seed, and 3 of these cycles fall under ``pipe_hold``. Seed 1, the one that
sign-off reads, loses 1 cycle. Four more seeds lose nothing but read above
16.00 and fail the bench's own rate check.

====== =============== ============= =========== ========== ===================
Seed   cycles_per_quad Vector issues Lost cycles Lost slots Verdict
====== =============== ============= =========== ========== ===================
1      15.92           1783          1           0.25       lost slots
2      15.90           1781          0           0.00       pass
3      15.93           1784          0           0.00       pass
4      15.98           1790          0           0.00       pass
5      15.91           1782          0           0.00       pass
6      16.05           1796          6           1.50       lost slots
7      15.90           1781          0           0.00       pass
8      15.88           1778          3           0.75       lost slots
9      15.89           1780          0           0.00       pass
10     15.87           1777          0           0.00       pass
11     15.94           1785          1           0.25       lost slots
12     16.06           1799          0           0.00       rate above 16.00
13     16.04           1796          0           0.00       rate above 16.00
14     15.89           1780          0           0.00       pass
15     15.86           1776          0           0.00       pass
16     15.98           1790          0           0.00       pass
17     16.00           1792          0           0.00       pass
18     16.01           1793          0           0.00       rate above 16.00
19     15.95           1786          0           0.00       pass
20     16.06           1798          1           0.25       lost slots
21     16.07           1798          6           1.50       lost slots
22     15.89           1780          0           0.00       pass
23     15.91           1782          0           0.00       pass
24     15.94           1785          0           0.00       pass
25     16.13           1805          4           1.00       lost slots
26     15.84           1774          0           0.00       pass
27     15.85           1775          3           0.75       lost slots
28     15.90           1780          3           0.75       lost slots
29     15.88           1778          3           0.75       lost slots
30     15.96           1787          0           0.00       pass
31     16.03           1795          0           0.00       rate above 16.00
32     15.99           1791          0           0.00       pass
====== =============== ============= =========== ========== ===================

On the held-out seeds 33 to 48 the same RTL lost 53 cycles on 8 seeds, 5 of
them under ``pipe_hold`` (see the table under After the fix).

Spread of the figure
~~~~~~~~~~~~~~~~~~~~

The figure ranged from 15.84 to 16.13 (mean 15.95, standard deviation 0.075).
Because the window holds 4 cycles per vector issue plus the lost cycles, the
figure equals 16 + (4 x (I - 1792) + lost) / 448, where I is the number of
vector instructions issued in the window. I differs from 112 waves of 16
instructions by the change, between the two edges, in the work that the waves
in flight have issued ahead of their exports. That change ran from -18 to +13
instructions (0.009 cycles a quad each), while the lost cycles add at most
0.013. The spread is therefore a property of the window, not of the rate.

Causes
------

The three held cycles are the request queue's one-cycle hold on a third FETCH
in consecutive slots, which the specification describes under its output
queues at four lanes. On seed 1 waves 4, 5 and 7 issued FETCHes at cycles
6553, 6557 and 6561::

    issue monitor: cycle 6566 lost under pipe_hold, heads w0:op4:distance w2:op1:ready w3:op1:ready
                   w4:op2:ready w5:op2:ready w6:op1:ready w7:op2:distance

The other 28 cycles come with the pipe free. In each of them every wave in
flight waits at a phase boundary for texels, on its issue distance, or with a
FETCH at its head and no free quad slot, and at least one FETCH waits::

    issue monitor: cycle 1932 lost with the pipe free, heads w2:op1:phase w3:op1:phase w4:op2:distance
                   w5:op1:phase w6:op1:phase w7:op4:quad_slots

In that seed 27 case the FETCH that wave 5 issued at cycle 1781 had its last
texel at 1859, but its fourth quad slot was freed only at 1960. Two texels of
that slot waited 91 and 100 cycles for the drain. The pick passes over a texel
whose bank pair has a full queue, and at four lanes one FMA result fills one
bank of every pair for a whole slot, so runs of same-parity write-backs (up to
19 cycles in this trace) keep one queue of each pair full. The pointer went
past those two texels three times at such moments.

The bench's texture latency stays inside the interface's condition. Over all
32 seeds the last texel of a quad came at most 94 cycles after its request
(mean 58.6), against the 108 cycles that ``L + T <= 128`` leaves with the
drain of about 20 cycles. In the slice the drain, from the last texel to the
free quad slot, took 11.5 cycles on average and 20 or fewer in 90% of the quad
slots, but up to 95. From FETCH issue to a free quad slot took 81.6 cycles on
average and up to 168, while four FETCHes in flight allow 128. The lost cycles
are therefore the slice's, and the bench's texture responder was left as it
is.

Trial fixes
-----------

Two changes were tried on private copies of the RTL, outside the repository:

* A, in the scheduler at four lanes: a FETCH or EXPORT that would be the third
  of its kind in consecutive slots is kept back while another wave can issue.
* B, in the texture unit: the drain pick keeps its start at the first waiting
  texel that found no room, so that texel goes first once its pair has room.

============== ============ =========== =========== ===========
Seed           Lost cycles  With A      With B      With A and B
============== ============ =========== =========== ===========
1              1 (1 held)   3           4 (1 held)  0
4              0            0           1 (1 held)  0
6              6            6           0           0
8              3            3           0           0
11             1 (1 held)   0           0           0
20             1            1           0           0
21             6            6           0           0
23             0            0           1 (1 held)  8
25             4 (1 held)   0           0           0
27, 28, 29     3 each       3 each      0           0
32             0            3           0           0
All 32 seeds   31 on 10     31 on 9     6 on 3      8 on 1
============== ============ =========== =========== ===========

With A and B the twelve runs of the bench still pass and seed 1 reads 15.93.
Neither change clears every seed. With both, seed 23 loses 8 cycles to full
quad slots again, its drains taking 39 to 45 cycles after the last texel under
write-back. Drain queues of four entries a bank on top of A and B moved the
loss to seed 14 (6 cycles). The trials left the RTL in the repository as it
was. B as tried also changes the two-lane texture unit, so it would need a
branch on ``LANES == 4`` to keep the two-lane netlist.

Write-back runs and the drain order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trace of seed 23 with A and B shows why the pick order matters more than
where the pointer starts. Five waves (6, 7, 0, 1 and 2) issued FMA-class
instructions with an odd destination bank in consecutive slots from cycle
5261 to 5277, and the odd bank of every pair was busy with write-back from
5269 to 5288. No texel had room in its pair in that time, while the texels of
the four FETCHes that held all 16 quad slots kept arriving. When the run
ended, the pick took the waiting texels in index order from its start, not by
FETCH, so the oldest FETCH (wave 7, issued at 5189) had its quad slots freed
only 137 cycles after issue, and waves 3 and 4 waited with a FETCH at their
head::

    issue monitor: cycle 5297 lost with the pipe free, heads w0:op1:phase w1:op1:phase w2:op1:phase:distance
                   w3:op4:quad_slots w4:op4:quad_slots w7:op1:phase

The drain cannot go faster than one texel a cycle, so after such a run it
frees the quad slots soonest when it finishes one FETCH at a time, oldest
first.

Fix
---

Both changes sit in the four-lane branches of their units, so the two-lane
slice is unchanged.

* The texture unit's drain picks the texels of the oldest FETCH first. Each
  quad slot counts the FETCHes reserved after its own, up to 3, which orders
  them exactly because at most four FETCHes hold quad slots. The pick keeps
  the candidates of the oldest FETCH that has a texel with room in its pair
  and starts after its last pick among them, as before. A younger FETCH's
  texel is taken when no older one has room, so the drain never waits.
* The scheduler keeps back a FETCH or EXPORT that would be the third of its
  kind in consecutive slots while another wave can issue (A above). The run
  is read from the issue register a cycle after the grant, which keeps it off
  the issue path, and an idle cycle of the lanes ends it.

Each change alone leaves losses on seeds 1 to 32:

=================================== =========== =============================
RTL                                 Lost cycles Seeds
=================================== =========== =============================
Before the fix                      31          1, 6, 8, 11, 20, 21, 25, 27,
                                                28, 29
Drain by age alone                  6, all held 8 (2), 16 (2), 28, 30
A alone, as tried                   31          as in Trial fixes
Drain by age and third-of-kind rule 0           none
=================================== =========== =============================

After the fix
-------------

No seed loses a cycle in the window, on seeds 1 to 32 or on the held-out
seeds 33 to 48. Seed 1 reads 15.81 cycles a quad. Six seeds read above 16.00
with no lost cycle, and the script counts them apart::

    26 passed, 6 rate above 16.00 with no lost slot, 0 failed

====== =============== ============= =========== ================================
Seed   cycles_per_quad Vector issues Lost cycles Verdict
====== =============== ============= =========== ================================
1      15.81           1771          0           pass
2      15.99           1791          0           pass
3      15.86           1776          0           pass
4      15.92           1783          0           pass
5      15.85           1775          0           pass
6      15.91           1782          0           pass
7      15.93           1784          0           pass
8      16.02           1794          0           rate above 16.00, no lost slot
9      16.00           1792          0           pass
10     16.01           1793          0           rate above 16.00, no lost slot
11     16.02           1794          0           rate above 16.00, no lost slot
12     15.96           1787          0           pass
13     15.88           1779          0           pass
14     15.88           1779          0           pass
15     15.83           1773          0           pass
16     15.92           1783          0           pass
17     15.93           1784          0           pass
18     16.04           1796          0           rate above 16.00, no lost slot
19     15.90           1781          0           pass
20     15.93           1784          0           pass
21     15.91           1782          0           pass
22     16.04           1797          0           rate above 16.00, no lost slot
23     15.88           1778          0           pass
24     16.01           1793          0           rate above 16.00, no lost slot
25     15.95           1786          0           pass
26     15.86           1776          0           pass
27     15.96           1787          0           pass
28     15.82           1772          0           pass
29     15.85           1775          0           pass
30     15.88           1778          0           pass
31     15.98           1790          0           pass
32     15.92           1783          0           pass
====== =============== ============= =========== ================================

The figure ranged from 15.81 to 16.04 (mean 15.93, standard deviation 0.065).
The held-out seeds, before and after the fix:

====== =============== =========== =============== ============= =========== ================================
Seed   Before          Lost before After           Vector issues Lost after  Verdict after
====== =============== =========== =============== ============= =========== ================================
33     15.94           0           15.87           1777          0           pass
34     15.86           0           15.97           1789          0           pass
35     15.90           0           15.96           1788          0           pass
36     16.04           15 (1 held) 16.07           1800          0           rate above 16.00, no lost slot
37     15.79           6           15.96           1787          0           pass
38     15.94           1 (1 held)  15.90           1781          0           pass
39     15.95           14 (1 held) 15.91           1782          0           pass
40     15.96           0           15.89           1780          0           pass
41     15.99           0           15.90           1781          0           pass
42     16.00           0           15.88           1779          0           pass
43     15.77           3 (1 held)  15.89           1780          0           pass
44     15.89           0           15.96           1788          0           pass
45     16.07           6           16.01           1793          0           rate above 16.00, no lost slot
46     15.89           0           15.94           1785          0           pass
47     16.23           5 (1 held)  15.96           1788          0           pass
48     16.11           3           15.88           1778          0           pass
====== =============== =========== =============== ============= =========== ================================

The Before and After columns give ``cycles_per_quad``, and the script's summary
for these seeds reads ``14 passed, 2 rate above 16.00 with no lost slot, 0
failed``.

The quad slots now free within the budget. Over seeds 1 to 32, counted from
the slot reservation traces:

================================================= ====== =====
Figure (cycles)                                   Before After
================================================= ====== =====
Last texel of a quad to its free slot, mean       11.5   9.9
Same, 90th percentile                             20     17
Same, longest                                     95     52
FETCH issue to a free quad slot, mean             81.6   80.0
Same, longest (four FETCHes in flight allow 128)  168    116
================================================= ====== =====

On the held-out seeds the longest time from FETCH issue to a free quad slot
was 112 cycles (170 before). The cycles lost while the pipe fills and drains,
which are not judged, came to 1,920 over seeds 1 to 32 against 1,903 before.

Bench and synthesis
~~~~~~~~~~~~~~~~~~~

``tests/run_bench.sh --level shader_slice_x4`` passes 12 of 12 with
``cycles_per_quad`` 15.81 and ``dependent_issue_cycles`` 7.00. The two-lane
bench passes 12 of 12 with 31.75 and 8.00, as before. The unit tests of the
queue, the FMA lane and the configuration path and the model's tests pass.

The two-lane netlist of ``make synth`` is byte-equal to release 1.1's (SHA-256
``638a3123...``). At four lanes synthesis reports:

============================== ========== ==========
Figure                         Before     After
============================== ========== ==========
Cells, memories included       55,812     55,413
Registers                      17,052     17,088
texture_unit cells             10,528     10,431
wave_scheduler cells           3,850      3,967
Clock estimate of synthesis    44 ps late 1 ps early
============================== ========== ==========

The 36 added registers are the 32 bits of quad slot age and the four bits of
the FETCH and EXPORT runs. The count moves by hundreds of cells with the way
the same logic is written, because logic is optimized across the units (a
first version of the age pick written as a loop counted 58,925 cells). A
static timing run on the two synthesized netlists, with an ideal clock and no
wires, gives less slack on the issue path after the fix: 18 ps against 30 ps
at ``slot_remaining``, 69 ps against 98 ps at the issue register and 56 ps
against 78 ps at ``turn_pointer``. The drain pick keeps 127 ps at
``pick_start`` and 168 ps at the staging read address.

Self-test
---------

The self-test replaces the grant of the four-lane branch with
``oldest_vector`` in a copy of the scheduler and expects the monitor to fail
the workload for lost slots on seeds 1 to 4. It did so on all four:

====== =============== ==================== ==========================
Seed   cycles_per_quad Lost in the window   First to last vector issue
====== =============== ==================== ==========================
1      16.20           37 cycles (9.25)     126 cycles (31.50)
2      16.20           31 cycles (7.75)     136 cycles (34.00)
3      16.03           13 cycles (3.25)     117 cycles (29.25)
4      16.09           23 cycles (5.75)     128 cycles (32.00)
====== =============== ==================== ==========================

Slots are given in parentheses. The specification's "about 37 issue slots in
450 quads" for the oldest-first order matches the 37 cycles of seed 1.

With the drain by age, the oldest-first copy loses cycles on seed 4 only of
those four seeds (seeds 2 and 3 read 16.04 and 16.10 with no lost cycle), so
a self-test that asks every one of seeds 1 to 4 to lose slots no longer
holds. The self-test now runs the bad order on the seeds of the check itself
(1 to 32) and passes when the check fails on it for lost slots and for no
other reason. On the fixed RTL it loses 107 cycles on 10 seeds (4, 8, 11, 17,
19, 22, 25, 28, 30 and 32, from 6 to 20 cycles each) and reads above 16.00 on
27, so the turns still pay, and the self-test passes::

    pass  oldest first: the check fails for lost slots on seeds 4 8 11 17 19 22 25 28 30 32
    8 passed, 0 failed

It also judges seven logs that the script writes. A lone rate failure must
get the rate verdict, and six must fail: the same log on seed 1, without the
``cycles_per_quad`` figure, with one lost cycle, with another bench message,
with an added error line, and a missing log. Each got the expected verdict.

Not checked
-----------

* The monitor ran in Verilator only, not in the four-state simulator, and
  not on netlists, since it reads RTL names. The four-state check of the
  control outputs (``make xcheck`` at four lanes) passed on the fixed RTL and
  on its synthesized netlist, 6 of 6 each.
* The window is the bench's export window. It is not shifted by the distance
  from issue to export (about 10 cycles from an EXPORT's issue to its first
  quad).
* Cycles lost while the pipe fills and drains are printed but not judged.
* Timing was estimated from the synthesized netlists only, by synthesis and
  by the static timing run above. No layout, equivalence check or sign-off run
  was made with the fix, so the sign-off cell count (55,403 when the ten
  memories are left out) is derived, not measured.
* The sign-off bench does not observe the third-of-kind rule. With the rule
  removed, seed 1 still reads 15.81 and passes, so a mutant there is likely to
  survive the sign-off mutant run. Removing the drain by age makes seed 1
  read 16.02 and fail.
* Only the texture-latency seeds of the workload were run, with both output
  ports ready.

Files
-----

The run before the fix used these uncommitted files on top of 516743f:
``tb/x4/shader_slice_x4_runs.svh``, ``tb/x4/shader_slice_x4_tb.sv``
(derived again), ``tests/x4/derive_bench.py``,
``tests/x4/issue_monitor.sv`` and ``tests/x4/lost_slots.sh``. The run after
it added the uncommitted changes to ``rtl/texture_unit.sv``,
``rtl/wave_scheduler.sv`` and ``tests/x4/lost_slots.sh`` (the rate verdict, the
log cases of the self-test and its run over seeds 1 to 32).

1 GHz grade, trial and RTL freeze
=================================

These runs took ``shader_slice_x4_1ghz`` from its first synthesis at 1.00 ns
to its RTL freeze. A trial is judged at placement at SS in functional mode,
with the scan flip-flops, the clock gates, the 5% OCV derate and the 35 ps
uncertainty, clocks ideal and no timing repair (``make place`` and ``make
trial-paths TOP=shader_slice_x4_1ghz``). The bar is about 5% of the period,
no path worse than -50 ps, with no SLVT cell before repair.

First trial
-----------

The first trial (commit 1f1e81a) is the four-lane RTL as released, with ECO
1's ring node, synthesized at 1.00 ns on the four-lane floorplan.

=================================== =====================
Figure                              First trial
=================================== =====================
Cells synthesized, registers        55,601, 17,040
Cells placed                        61,503
SLVT share                          0 cells (0.0%)
Utilization, floorplan and placed   53.8%, 56.0%
Worst slack, total negative slack   -86.3 ps, -5,017 ps
Failing ends                        219 in 15 classes
=================================== =====================

The classes, as ``make trial-paths`` groups them by start and end register
(cells on the worst path, and its slowest cell with that cell's delay):

======== ==== ===== ================== =========================================================
Slack ps Ends Cells Slowest cell, ps   Start to end
======== ==== ===== ================== =========================================================
-86.3    4    36    OR5x1, 56          multiply-add ``x2_magnitude`` to ``x3_sticky``
-82.6    6    35    AO32x2, 53         texture ``inflight_quad`` to ``pick_start``
-81.9    2    32    AO331x2, 56        texture ``inflight_valid`` to the staging read address
-78.8    4    34    OR3x2, 67          texture ``inflight_quad`` to the staging read address
-65.8    2    36    XNOR2x2, 45        texture ``inflight_quad`` to ``inflight_quad``
-58.9    23   12    BUFx3, 114         multiply-add ``x4_tag`` to the loader's ``queue_data``
-48.1    68   34    AO222x2, 49        multiply-add ``x2_magnitude`` to ``x3_fraction``
-42.6    16   35    AO331x2, 52        multiply-add ``x2_magnitude`` to ``x3_exponent``
-40.7    57   26    FAx1, 68           collector ``collect_operand`` to ``x1_product``
-35.3    3    26    BUFx4, 66          collector ``collect_operand`` to ``x1_addend_sticky``
-35.0    3    34    AND2x6, 46         multiply-add ``x2_magnitude`` to ``x3_guard``
-13.9    2    32    AO32x2, 53         texture ``inflight_quad`` to ``inflight_index``
-11.0    16   25    AO332x1, 50        program store to the slots' ``entry_multiplier``
-9.7     9    20    FAx1, 83           multiply-add ``x4_tag`` to the texture ``quad_free_count``
-5.9     4    32    OA332x1, 54        multiply-add ``x1_product_zero`` to ``x2_magnitude``
======== ==== ===== ================== =========================================================

What limits each class:

- Multiply-add X2 to X3: the serial leading-zero count over the 74-bit sum,
  then the normalizing shift and the OR tree of the sticky bit, about 34
  cells of AO331, OA331 and OR5 gates.
- Collector to X1: the partial-product compression of the 24 by 24 multiply
  in full-adder cells, with the alignment shifter beside it.
- Texture pick: the oldest-first pick decodes the last pick's slot, counts
  the room of each bank pair and searches from the start pointer, 32 to 36
  cells.
- ``x4_tag`` to the loader: one decode of a lane's X4 tag drives the
  135-bit write multiplexer and, across the die, the grants of the texel drain
  and the attribute loader (a BUFx3 with 19 loads takes 114 ps).
- Program store to ``entry_multiplier``: the memory's read time at its typical
  view with the 10% derate, then the decode.

The scalar unit's adder and the scheduler's broadcast to the lanes, which the
plan expected to fail, met with room, so neither was changed.

Changes
-------

Every change is chosen by ``GRADE_1GHZ``, and after each one both released
levels synthesized to netlists byte-equal to release 2.1's.

=========================== ======================================================= =========================
Class                       Change                                                  Commits
=========================== ======================================================= =========================
Multiply-add X1 to X3       Booth product into a carry-save pair, addend aligned    8371de5, 2a813c4, 1e37812
                            from the exponent difference and held inverted, one
                            carry-save merge and a parallel-prefix adder in X2,
                            leading-one anticipation beside it, X3 shift with a
                            one-place correction; still four stages
Texture pick                Drainable texels registered a cycle ahead, pick from    7133d35, 8dd4d19, 6f6c130
                            registers, prefix ORs side by side
``x4_tag`` to the grants    Bank of each result carried through X1 to X3, two       3519211
                            copies of the decode at X4
Stall paths                 A hold copy for each wave slot, the scalar unit and     43fd324, 96934b6, 568f180
                            each lane's bank claims; the queues' output registers
                            loaded by a multiplexer enable, not a clock gate
=========================== ======================================================= =========================

The multiply-add's unit test passes at both settings with the same 258,991
checks, and fails on a removed or misplaced anticipation correction. The
grade's texture pick was compared with the released pick on 2 million random
cycles with no mismatch; no formal proof of the two was made.

Stall paths on a trial tree
---------------------------

The stall report was run on the tree stage (``make stall-paths
STALL_STAGE=4_cts``, parasitics estimated from the placement, 1.00 ns).
On a tree built from commit 3519211, before the stall changes, it already
passed: the copies reached their gate enables with +192.3 ps, ``exp_ready``
its registers with +48.7 ps and ``tex_req_ready`` its 16 gate enables with
+104.7 ps. The review's estimate of -1 ps and -36 ps, scaled from 1.25 ns,
did not show on the grade's own trees. The changes were made all the same, so
that no copy drives gates across the die and no ready port reaches a gate
enable, which the report now fails.

Placing each copy at the middle of its gates, of its gates and registers, or
of the box around its gates was tried on three trees and left out: the worst
copy to gate path fell from +180.4 ps with the placer's own choice to +123.1,
+82.4 and +29.0 ps (the last with three lane copies missing their registers by
up to 57.6 ps). The gates stay at the levels that the tree builder gives them,
135 to 232 ps of clock arrival against about 310 to 330 ps at the leaves.

Freeze
------

The freeze trial is commit 410cc99.

=================================== ===================== =====================
Figure                              First trial           Freeze
=================================== ===================== =====================
Cells synthesized, registers        55,601, 17,040        59,403, 17,365
Cells placed                        61,503                64,750
SLVT share at placement             0.0%                  0.0%
Utilization placed                  56.0%                 57.7%
Worst slack at placement            -86.3 ps              +61.2 ps
Failing ends at placement           219                   0
Tree stage, SS setup and hold                             +44.6, +24.3 ps
Tree stage, FF hold                                       +8.2 ps
SLVT after the tree's repair                              115 cells (0.2%)
Stall report, copies to ports                             +347.7 ps
Stall report, copies to gates                             +180.4 ps (367 gates)
Stall report, ready ports                                 +51.9 ps, no gate
=================================== ===================== =====================

The worst paths at the freeze placement are the texture pick's own loop
(``slot_ready``, +61.2 ps), the multiply-add's X1 (``x1_product``, +70.5
ps) and its exponent at X3 (+71.9 ps). The stall report's self-test passed 6
of 6 on the same tree, the new gate-free rule failing on a ring input that
drives a gate enable. The clock tree at the tree stage reads 331.6 ps of
insertion against the plan's 320 ps (skew 54.4 ps over all sinks and over the
balanced ones, capture advance -3.9 ps), which the first full pass takes up.

Run-to-run noise at placement was about 60 ps on the texture read address and
50 ps on X1 while the RTL changed, so the +61 ps is one placement's figure.

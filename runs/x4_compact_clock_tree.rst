Clock tree of the compact
=========================

The compact ``shader_slice_x4_compact`` takes a two-lane slot, whose
neighbours are clocked at the two-lane slice's port-group means. Its tree is
therefore planned to those means rather than to its own. Each run below is a
whole flow from the floorplan (``make flow TOP=shader_slice_x4_compact``),
measured with ``make views`` and ``make clock_tree`` on the final database
with extracted parasitics.

Cause
-----

The layout of commit 3fef27d read the north group close to the slot, but the
west and east groups 19.5 and 11.6 ps early at SS, and the balanced skew over
the limit::

  North texture    clk             349     235.4     295.0     312.6
  West attributes  clk             153     226.5     276.8     281.4
  East export      clk             287     237.0     282.5     306.8
  Skew, balanced           57.7       55.0   FAIL  u_slice.u_scheduler.u_program.u_macro/clk (earliest)

The arrivals split into two sets. About 13,300 registers lay on the leaves
that the tree builder balanced, at a mean of 282 ps, while 3,709 registers
lay at a mean of 303 ps. These were the registers of 164 clock gates that
the builder had driven directly, because each gate's 16 to 41 registers fit
one cluster. The tree stage then added the buffer that sign-off asks for
below each such gate, after the tree was balanced, which made those
registers one buffer late. The north group has 157 of them and the east group
27, while the west group, which is made up of input captures, has none. That
is why the groups differed by up to 18 ps and why the latest sinks were so
late.

Fix
---

A level can now buffer every gated net before the tree is built
(``gate_leaves_before_tree``, off by default), so that the builder balances
each gated branch with its buffer in place. The compact sets it. That pass
brought the balanced skew to 28.6 ps and the groups to within 9 ps of each
other, but the west group still read 9.3 ps under the slot at SS against
1.8 ps at FF. Its captures hang on the leaf buffers that the tree stage adds
for early input captures, and these were LVT while the other leaves are RVT.
They arrived 7 ps before the registers' mean at SS and with it at FF. The
compact therefore builds those leaf buffers in RVT as well.

Figures
-------

The group means come from the insertion reports, with the two-lane slot's
means and the band that the compact must meet. Timing comes from the final
summary, and overflow is the total over the router's reserve at the end of
the first global route. The router's last overflow line of that route read
1 track on 1 edge in all three runs, and its final congestion report read 0.

============= ================ ====== ================= ======================
Group, corner Slot mean, band  Before Gate leaves first And RVT capture leaves
============= ================ ====== ================= ======================
North, SS     296.8, within 10 295.0  295.9             298.8
West, SS      296.3, within 10 276.8  287.0             296.0
East, SS      294.1, within 10 282.5  291.7             293.1
North, FF     168.8, within 6  166.7  166.9             167.9
West, FF      167.2, within 6  157.7  165.4             168.6
East, FF      165.8, within 6  161.1  166.1             166.6
============= ================ ====== ================= ======================

================================= ========== ================ ================== ======================
Figure                            Limit      Before           Gate leaves first  And RVT capture leaves
================================= ========== ================ ================== ======================
Insertion delay at SS             350 ps     316.6            309.6              322.4
Skew over all sinks               80 ps      57.7             32.8               40.9
Skew over balanced sinks          55 ps      57.7, fails      28.6               29.4
Capture advance                   20 ps      -3.0             4.2                -2.9
Setup WNS at SS and FF                       61.6, 333.7      59.1, 326.0        72.4, 327.7
Hold WNS at SS and FF                        30.8, 10.6       31.6, 10.6         31.3, 10.4
Electrical violations, SLVT cells            0, 0             0, 0               0, 0
Overflow, router violations                  0, 0             0, 0               0, 0
Cells                                        65,493           64,804             64,862
Standard-cell area um2                       11,470.0         11,271.2           11,275.4
Port delay cells, captures                   290, 280         357, 302           402, 302
================================= ========== ================ ================== ======================

The tree builder made 528 buffers, its copies of the larger gates' buffers
among them, where it had made 1,929. With the 471 gate buffers the tree has
999 buffers below its root where it had 2,093 with the 164 added after it.
The captures that now arrive with the mean need more delay cells for their
port hold, 112 more than before, and the standard-cell area still comes out
195 um2 smaller. The input captures span 284.3 to 322.4 ps, and one north
capture is now the latest sink. The clock tree check's self-test passed on
the final database, and so did the standard-cell area report once it classed
the builder's copies of the gate buffers as clock buffers. The two-lane slice
was rebuilt from scratch with the same final DEF.

Trials at the tree stage
------------------------

Between these runs, single tree stages on the same placement were run from
scratch copies of the tree script and timed with estimated wires. None was
taken on. Feeding each gate that the builder had left bare from one level
higher made some branches far later (365 ps of insertion and 98 ps of skew).
With a skew aim of 18 ps or 12 ps, the north and east groups were about 8 ps
later than with 25 ps and the west one 12 ps later. Added to the first fixed
run, that estimate puts the north group 7 ps over the slot at SS and the west
one 5 ps over it at FF, near the top of the band at both corners. A BUFx8 root
moved the groups by less than 2 ps, and a BUFx4 root pushed the insertion
delay over 350 ps.

Sign-off of the planned tree
----------------------------

The same layout was built in the project's build folder from commit 7008b3c
(final DEF SHA-256 ``81d1ec32...cf``, equal to the trial's) and signed off
with ``make signoff TOP=shader_slice_x4_compact SIGNOFF_ARGS=--record``::

  SIGNOFF PASS shader_slice_x4_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS reads +87.3 ps, hold +31.3 ps at SS and +10.3 ps at FF, power on
the workload 75.14 mW with 1.3135 mW of leakage (the four-lane ECO 1 layout
76.47 and 1.3144 mW), and the drop 2.03% and 2.38%. Every own check and
self-test passed, the clock tree check and the views check with its
insertion comparison among them (41 of 41). The run rewrote the compact's
rows in ``runs/signoff.csv``.

Buffering the gated nets before the tree also recovers area. The clock gates
no longer drive their registers directly, so repair leaves them small, and
the chains reordered by leaf need fewer hop buffers:

============================== ============ ============ ============
Class (um2)                    First pass   Planned tree Four-lane
                                                         ECO 1
============================== ============ ============ ============
Clock gates                    327.2        200.1        306.0
Clock buffers                  301.9        225.0        416.1
Hold buffers, scan hop         85.4         52.9         76.9
Hold buffers, functional       131.2        162.5        143.2
Port hold and delay cells      31.9         37.8         27.3
Standard cells                 11,591.4     11,396.8     11,741.9
Utilization, final             65.2%        64.3%        59.4%
============================== ============ ============ ============

Not run
-------

Only one placement was run, so how far the group means move between
placements was not measured. The figures that involve the memories rest on
their typical-only Liberty and are estimates.

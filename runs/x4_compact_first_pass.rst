First full pass of the compact
==============================

The compact ``shader_slice_x4_compact`` was taken from the frozen four-lane
netlist to GDS in the two-lane outline with the settings of commit 3fef27d:
scan chains by the four-lane rules, spare islands, the four-lane tree plan,
routing, fill and the GDS merge (``make flow TOP=shader_slice_x4_compact``,
7 threads). The sign-off command then ran on it once, with ``--record``::

  signoff run signoff/shader_slice_x4_compact.toml -j 6 --record
  SIGNOFF PASS shader_slice_x4_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both modes (func and shift) were checked at SS, TT and FF, and the run wrote
18 figures to ``runs/signoff.csv``. The run took about 15 minutes.

Sign-off figures
----------------

================================= ==========================================
Figure                            Value
================================= ==========================================
Setup, func, SS                   +80.6 ps, collector operand to X1 product
Hold, func, SS and FF             +30.8 ps and +10.4 ps, a scan hop into
                                  the multiply-add's X1 addend
Scan shift setup at SS            +1,002.4 ps
Port register skew                26.7 ps
Power on the workload at TT       75.99 mW (leakage 1.314 mW, memories 61.88)
Static drop, VDD and VSS          2.03%, 2.38% (feed points every 21.6 um)
Cells synthesized, placed         55,420, 65,845
Cell area, utilization            11,485 um2, 65.2% of the core
Router violations, DRC, LVS       0, 0, clean
Cycles per quad, dependent issue  15.81, 7 cycles
Coverage, lines and branches      99.8%, 99.5%
Mutants, all and control          29 of 30, 20 of 20
================================= ==========================================

The four-lane ECO 1 layout reads 76.47 mW with 1.3144 mW of leakage in the
same power check (``signoff run signoff/shader_slice_x4_eco1.toml --only
power``), so the compact is not above it on either.

The worst setup path at SS runs from a lane's collected operand through the
Booth product to the X1 product register::

  setup/func/SS  0.080593 ns (at least 0), u_slice.g_lane[3].u_lane.u_collector.collect_operand[0][6]$_DFF_P_/QN
                 to u_slice.g_lane[3].u_lane.u_fma.x1_product[41]$_DFF_P_/D
  hold/func/FF   0.010439 ns (at least 0), u_slice.g_lane[2].u_lane.u_fma.x2_magnitude[2]$_DFF_P_/QN
                 to u_slice.g_lane[2].u_lane.u_fma.x1_addend[47]$_DFF_P_/SI

Congestion
----------

The first global route ended with no track over the reserve (the final
congestion report reads 0 on every layer, runs/x4_compact_feasibility.rst),
and detailed routing ended with 0 violations.

Own checks
----------

``make -k own-checks TOP=shader_slice_x4_compact
CHECK_DEF=build/x4_compact/flow/6_final.def
CHECK_CHAINS=build/x4_compact/views/scan_chains.txt``:

========================================= =================================================
Check                                     Result
========================================= =================================================
Clock tree                                FAIL: balanced skew 57.7 ps (limit 55), the
                                          program store's clock pin earliest; insertion
                                          316.6 ps, all sinks 57.7 ps, capture advance
                                          -3.0 ps pass
Port-group insertion (C4), SS             north 295.0, west 276.8, east 282.5 ps against
                                          296.8, 296.3, 294.1: west and east MISS
Port-group insertion (C4), FF             166.7, 157.7, 161.1 ps against 168.8, 167.2,
                                          165.8: west MISS
Clock tree self-test                      pass (both bad trees fail)
Placement checks, func and shift          pass
Floorplan, spares and scan                17 of 17, with the two-lane pin and strap
                                          comparison (999 of 999)
Spares                                    627 cells (0.95%), farthest logic cell 18.5 um
SLVT share                                0 cells (limit 2% for the compact)
Four-state, RTL and netlist               6 of 6 and 6 of 6
Scan shift of the hand-off netlist        8 of 8 chains
Stall report and self-test                pass
Ring load and self-test                   8,479 against 16,671 ring cycles, pass
Lost slots, 32 seeds, and self-test       none lost (seeds 8, 10, 11, 18 and 22 read 16.01
                                          to 16.04 cycles a quad with no lost cycle), pass
Views check and self-test                 39 passed, 2 failed (the insertion comparison
                                          above), run on this pass's views once the check
                                          knew the compact; self-test 15 of 15
========================================= =================================================

The port-group insertion delays come from the level's views
(``shader_slice_x4_compact_insertion_ss.rpt`` and ``_ff.rpt``). The compact's
registers arrive 286.4 ps after the clock pin on average at SS against the
two-lane slice's 303.1 ps, because the same sinks stand in 10% less area, and
the attribute captures, fed one level up, sit 9.6 ps below that mean.

Mutant survivor
---------------

One mutant survives, as at the four-lane slice: the reset value of a quad
slot's FETCH age inverted (``texture_unit.sv`` line 403, in
``g_oldest_first.slot_age``). An age is read only through its slot's waiting
texels, which follow the slot's reservation, and the reservation writes the
age, so no sequence at the ports can tell the mutant apart; the sign-off
command's equivalence proof of it did not finish in its time, so it counts as
a survivor. A test would need to read the age before its first reservation,
which only a check inside the RTL could do. The bench is locked, so the
survivor is listed here.

Area by class
-------------

``make area-classes`` and ``make area-classes-compare TOP=shader_slice_x4_compact``
give the standard-cell area of the compact's final layout against the
four-lane ECO 1 layout's:

============================== ======== ======== ========== ========== =======
Class                          Cells    Cells    um2        um2        Change
                               ECO 1    compact  ECO 1      compact    um2
============================== ======== ======== ========== ========== =======
Logic                          37,822   37,875   3,938.8    3,928.3    -10.5
Scan flip-flops                17,088   17,040   6,242.9    6,223.7    -19.2
Clock gates                    477      479      306.0      327.2      +21.2
Clock buffers                  3,120    2,134    416.1      301.9      -114.2
Clock buffers, port captures   28       18       3.5        2.4        -1.1
Hold buffers, scan hop         1,001    1,070    76.9       85.4       +8.5
Hold buffers, port             25       73       2.3        6.1        +3.8
Hold buffers, memory pin       158      93       12.8       7.1        -5.7
Hold buffers, functional       1,664    1,630    143.2      131.2      -12.0
Port delay cells               272      290      25.0       25.8       +0.8
Repair buffers                 3,669    3,350    312.3      290.2      -22.1
Repair tie copies              284      284      12.4       12.4       0
Port buffers                   882      882      69.3       76.8       +7.5
Spares                         627      627      66.9       66.9       0
Taps                           3,896    3,635    113.6      106.0      -7.6
Standard cells                 71,013   69,480   11,741.9   11,591.4   -150.5
Utilization                                      59.4%      65.2%
============================== ======== ======== ========== ========== =======

The shorter trunk of the smaller die takes 114 um2 less clock buffering,
repair 22 um2 less. The classes that the plan names for recovery were not
cut in this pass: scan hop buffers (1,070, a hop per leaf is left by the
reorder), functional hold buffers (1,630), port hold buffers and port delay
cells (363 cells, 32 um2), and the clock gates, which repair sizes up from
ICGx1 (136 um2 of the clock cells' area is sizing). Together they come to
about 250 um2, or one point of utilization.

Misses
------

Every miss stands in ``signoff/pending`` with its figure: the balanced skew
of the own clock tree check, and the west and east port-group insertion
delays against the two-lane slot's, which the views check also fails on.

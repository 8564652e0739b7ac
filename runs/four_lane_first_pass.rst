Four-lane slice, first full pass
================================

This record takes the four-lane derivative ``shader_slice_x4`` from its first
synthesis to its first sign-off run, through the RTL freeze. Every layout
figure below is from ``make signoff TOP=shader_slice_x4`` on 8 threads, from
an empty ``build/x4``, at commit a0cd9ce, unless the text names another
run.

Two-lane slice unchanged
------------------------

The four-lane logic sits in generate branches on ``LANES``: the second queue
row (``quad_queue``) and the turn-taking issue order (``wave_scheduler``).
Synthesis of ``shader_slice`` at two lanes from the new tree gives a netlist
byte-equal to release 1.1's (the release run's ``build/flow/1_synth.v`` at
3de7bba):

=================================== ==================================================================
Netlist                             SHA-256 of ``1_synth.v``
=================================== ==================================================================
Release 1.1, commit 3de7bba         ``638a31237c36285aa53c638a646fb15afca93554fb537dde5b03987a6798ed17``
Two lanes at ed37e6e                ``638a31237c36285aa53c638a646fb15afca93554fb537dde5b03987a6798ed17``
=================================== ==================================================================

Synthesis and size
------------------

Synthesis at four lanes used release 1.1's settings: clock gates inferred for
enable sets of 8 to 64 bits, the instantiated gates kept, and their test
enables moved to ``scan_en`` at the floorplan.

=========================================== ============ ============ ============
Figure                                      Plan         Estimate     Synthesis
=========================================== ============ ============ ============
Cells                                       54,000       50,000       55,812
Registers                                                             17,052
Area less the macros (um2)                  8,700                     9,040
Clock gates, inferred and instantiated                                303 and 20
Bits behind inferred gates                                            13,602
Fewest registers behind a gate                                        16
=========================================== ============ ============ ============

The plan's 54,000 cells were counted before the second queue rows, which add
about 2,150 flip-flops. The specification's estimate of 50,000 was made for
four lanes without clock gating and without those rows. The smallest enable
set at four lanes is 16 bits, so no gated clock drives ten registers or fewer.

Trial placement
---------------

The trial placement was judged at SS in functional mode with the scan
flip-flops, the clock gates, the 5% OCV derate and the 35 ps uncertainty,
clocks ideal. The plan allows about 5% of the period (no path worse than
-62 ps). The worst path kept +31.8 ps, so no class needed an RTL change
before the first tree.

========================================= =========== =========================================
Class (start to end)                      Worst (ps)  Path
========================================= =========== =========================================
Texture unit to texture unit              +31.8       ``inflight_valid`` to the quad-slot pick
Each lane to the same lane                +51.7       multiply-add ``x2_magnitude`` to ``x3_sticky``
Scalar unit to scalar unit                +74.7       ALU adder into the scalar registers
Ports to the exporter                     +140
Scheduler to each lane                    +141
========================================= =========== =========================================

Region constraints for the scheduler, the scalar unit and the lanes were
tried on the placed design. They act as fences, keep repair buffers out and
cost setup (-120 ps with a box for the scheduler, -460 ps with a column for
each lane), so the placer holds the units with the macros and pins alone.

First full pass
---------------

The first full pass built the derivative from synthesis to GDS with the scan
chains (eight, by the two-lane slice's rules), the clock trees, routing, the
routed ECO and fill, and ran ``signoff run signoff/shader_slice_x4.toml`` in
both modes at every corner. It ended with::

  SIGNOFF FAIL shader_slice_x4 (not signed off): 28 passed; failed: record;
  not applicable: frozen, antenna, rebuilt, levels, faults
  error run | runs/signoff.csv has no row for shader_slice_x4: run once with --record, and commit it

Every check of the design passed. The one failure is the record check, because
``runs/signoff.csv`` had no row for the derivative yet. The flow took 17
minutes on 8 threads and the sign-off run 48 minutes.

=================================== ============ ==========================================
Figure (sign-off unless said)       Limit        First pass
=================================== ============ ==========================================
Setup at SS, func                   0            +42.6 ps (scalar ALU into its registers)
Hold at SS and FF, func             0            +31.7, +10.6 ps
Shift, setup and hold at SS         0            +832.5, +31.7 ps
Insertion delay at SS (own check)   350 ps       316.0 ps
Skew, all sinks and balanced        80, 55 ps    45.1, 45.1 ps
Capture advance (own check)         20 ps        -0.5 ps (captures no longer lead)
Sign-off clock skew, port skew                   40.4, 25.5 ps
Static IR drop, VDD and VSS         3%           1.66%, 2.50%
DRC, router violations, LVS         none         0, 0, clean
Power on the workload at TT                      76.19 mW (memories 61.89, leakage 1.32)
Utilization, floorplan and final    54%          53.9%, 58.9%
Cells, synthesized and placed       100,000      55,802 and 66,000
SLVT share                          25%          0.0%
Cycles per quad at four lanes       16           15.92
Dependent issue distance            9            7
Line and branch coverage            90%          99.8%, 99.5%
Mutants caught, all and control     85%, 70%     30 of 30, 20 of 20
=================================== ============ ==========================================

The project's own checks on the same layout:

================================ ================================================================
Check                            Result
================================ ================================================================
Clock tree                       pass, figures above, 0 clock nets without a buffer
Clock tree self-test             pass, 2 of 2 (a stripped gated branch; captures fed one level
                                 further up, capture advance 22.9 ps against 20)
Placed design, func and shift    pass
Floorplan and scan chains        pass, 14 of 14, chains of 2,415 and 2,416 flops on ``clk`` and
                                 145 on ``ring_clk``
SLVT share                       pass
Four-state check                 pass, 6 of 6 on the RTL and 6 of 6 on the netlist
Scan shift, hand-off netlist     pass, 8 of 8 chains
Stall report                     pass, 7 ``pipe_hold`` copies, 356 gates reached, worst 247.4 ps
Stall report self-test           pass, 5 of 5, after its exception case was given the
                                 four-lane names (commit cd2ea6c)
Views placed as 32 copies        fail, 15 of 20: the check holds the two-lane outline
                                 (186.57 by 125.82 um) and the 10.8 um strap pitch, so the
                                 abstract outline, both strap tracks, the orientations and
                                 the feed points fail at four lanes
Views self-test                  not run, since the make stopped at the views check
================================ ================================================================

Failures by class:

================== ======================================================= =====================
Class              Item                                                    Next step
================== ======================================================= =====================
Sign-off record    no row for ``shader_slice_x4`` in ``runs/signoff.csv``  a run with --record
Own views check    outline, M8 and M9 strap tracks, orientations and feed  the check learns the
                   points are the two-lane slice's                         derivative's outline
                                                                           and mesh
================== ======================================================= =====================

Hold buffers by class: scan hop 768, port 34, memory pin 130, functional
1,773, 2,705 in all, with 269 delay cells on 266 port captures beside them.
Global routing left 85 tracks of overflow at the stage's end, beside the
staging memory's pins at the north edge, which detailed routing cleared.

The worst setup paths at SS run from the scalar ALU's operand and subtract
registers into the scalar registers (+42.6 ps at sign-off, +34.4 in the flow),
then through the multiply-add's ``x2_magnitude`` to ``x3_sticky`` (+44.9 in
the flow). Both are logic-bound. The first pass called for no RTL change:
timing, the clock plan, the grid and every limit hold, and the workload reads
15.92 cycles a quad.

Pictures
--------

``doc/x4/floorplan.png`` shows the final placement colored by unit,
``doc/x4/layout_routed.png`` the routed layout and ``doc/x4/clock_tree.png``
the clock trees, all drawn by ``make picture TOP=shader_slice_x4`` from the
layout of this run and copied by ``make doc-pictures TOP=shader_slice_x4``.
The lanes stand in order over their bank pairs and the exporter on the east
edge. The scalar unit and the scheduler sit north-west of the middle rather
than above lanes 1 and 2 as the plan draws them, which costs no timing in this
pass.

RTL freeze and outline
----------------------

The RTL of the derivative is frozen from the commit "RTL freeze, four-lane
slice", whose RTL is that of this pass. The outline was then fixed from the
frozen netlist's measured cells at 54% utilization, by the two-lane slice's
rule, and made a setting that the floorplan check holds:

=============================== =============
Item                            Area (um2)
=============================== =============
Standard cells                  9,039.9
Scan flip-flop swap (17,052)    1,243.1
Taps (estimate)                 116.2
Macros                          2,842.4
Core at 54%                     24,521.5
=============================== =============

The height rounds to 127.98 um (474 rows) and the width to 191.97 um, so the
core is 191.97 um by 127.98 um (24,568.3 um2) and the die, with the 2.16 um
margin, 196.29 um by 132.30 um, which is 25,969.17 um2. The die is 5.2% wider
and 5.1% higher than the two-lane die, more than the plan's 3%, because the
second queue rows and the turn-taking issue order came after the plan's count.
The starting utilization is 53.9% with 3,877 taps.

Record run on the frozen outline
--------------------------------

After the outline was fixed (d7b9e5e) and the views check and the stall
report's self-test learned the four-lane figures (cb85ce5, cd2ea6c), ``make
signoff TOP=shader_slice_x4 SIGNOFF_ARGS=--record`` rebuilt the derivative
from an empty ``build/x4`` at cb85ce5. The fixed outline gives the same
floorplan, tree and final DEF byte for byte as the first pass, so every
figure is the first pass's. The run ended with::

  SIGNOFF PASS shader_slice_x4: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record

and wrote the derivative's 17 figures into ``runs/signoff.csv``. Every own
check passed on that layout, the views placed as 32 copies with 20 of 20
items and their self-test with 4 of 4.

The two-lane slice was signed off again with the derivative in the tree.
Its flow was rebuilt from an empty build folder at ed37e6e, with a final DEF
byte-equal to release 1.1's, and ``make signoff`` then ran with the files of
cb85ce5 (the floorplan and views checks of d7b9e5e and cb85ce5 were in the
work tree when its own checks read them; no stage input changed). It ended
with ``SIGNOFF PASS shader_slice: 29 passed``, every figure equal to its
record in ``runs/signoff.csv``, and the own checks passed.


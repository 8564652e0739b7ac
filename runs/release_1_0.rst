Release 1.0
===========

``make signoff SIGNOFF_ARGS=--release`` rebuilt the slice from an empty build
folder at commit a1d61c4 and took 39 minutes on 8 cores. With ``--release``
the sign-off command applies the release bars, under which nothing may stand
open, and compares the main figures with ``runs/signoff.csv`` of the closure
run. The commit that holds this record changes only ``runs/``, ``doc/`` and
the README, so its design inputs are those of the run.

Sign-off command
----------------

::

  PASS  equiv        6 of 6 items passed, 429 s
  PASS  slack        36 of 36 items passed, 434 s
  PASS  drc          3 of 3 items passed, 1621 s
  PASS  mutants      2 of 2 items passed, 1743 s
  PASS  ir           2 of 2 items passed, 1900 s
          pass drop/VDD: 2.159 % (at most 3), 15.1 mV at g_lane[1].u_lane.g_bank[1].u_bank.u_macro (123.124, 19.104)
          pass drop/VSS: 2.7124 % (at most 3), 19 mV at g_lane[0].u_lane.g_bank[2].u_bank.u_macro (63.524, 18.72)
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS shader_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals the closure run's: setup +54.2 ps at SS, hold +27.5 ps
at SS and +7.0 ps at FF, shift setup +889.0 ps, 57,470 synthesized and
66,218 placed cells, 77.54 mW at TT, die area 23,474 um2.

Own checks
----------

All passed on the same layout: the clock tree (insertion delay 263.9 ps,
skew 44.1 ps, limits 350 and 80 ps), the placed design in both modes, the
floorplan and scan check (14 of 14), the SLVT share (15.0%) and final
utilization (56.7%), the four-state check on the RTL and on the netlist, the
scan shift through all eight chains, and the views check with its self-test.

Views check
-----------

``make check-views`` passed 20 of 20 on ``build/views``. It placed the 32
copies in R0, 8 columns by 4 rows, at 216.0 um by 172.8 um::

  PASS  copy overlap: no overlap, gaps 29.430 um between columns and 46.980 um between rows
  PASS  M9 supply tracks: 1088 straps of 32 copies on their own net's tracks
  PASS  M8 supply tracks: 704 straps of 32 copies on their own net's tracks
    orientation MX on the rule's origins: does not keep every strap on its net's track (M8 0 of 704, M9 1088 of 1088 on track)
    orientation MY on the rule's origins: does not keep every strap on its net's track (M8 704 of 704, M9 0 of 1088 on track)
  PASS  feed points: every copy sees the analysed 15 VDD, 12 VSS feed points, phase VDD 9.600, 20.400, VSS 38.400, 27.600 um

OpenSTA read all 1,768 timing groups of each model, one session a corner, and
timed 2,150 pins of the array:

============================ ============ ============ ===========================================
Class                        SS setup     FF hold      Wire of the longest bit
============================ ============ ============ ===========================================
Ring hop to the next row     +4385.1 ps   +128.9 ps    197.1 um, 33.8 fF, 64.4 ps lumped RC
Ring hop along a row         +4309.4 ps   +167.9 ps    298.4 um, 55.1 fF, 164.6 ps lumped RC
Export path to the array     +117.4 ps    +27.4 ps     at the budget of the constraints
Texture path to the array    +156.0 ps    +21.2 ps     at the budget of the constraints
============================ ============ ============ ===========================================

The neighbour registers were clocked at the mean arrival of the slice's port
registers (207.7 ps at SS, 121.1 ps at FF, the models' clock tree path). The
chains traced as the chain-order file lists them: chains 0 to 5 with 1,807
flops and chain 6 with 1,808 on ``clk``, chain 7 with 145 on ``ring_clk``.
The abstract's pins and both models' pins equal the netlist's 38 ports
(884 bits).

``make check-views-selftest`` passed 4 of 4, so the check failed on each bad
input as it should::

  pass  shifted_copy: failed as expected
    FAIL  copy origins: 1 faults: u_slice_3_2 at 649.080, 346.680 off the 43.2 um grid
  pass  missing_arc: failed as expected
    FAIL  SS model and setup: 2 faults: ring_in_data[5] has no setup arc from ring_clk; 32 unconstrained: ...
  pass  swapped_flops: failed as expected
    FAIL  scan chain 3: position 100 is u_loader.queue_data[3][11]$_DFFE_PP_, listed u_loader.queue_data[3][9]$_DFFE_PP_
  pass  missing_model: failed as expected
    FAIL  FF model and hold: cannot read .../views_no_ff/shader_slice_ff.lib

Not checked
-----------

- The DRC deck ran on 50 of the die's 247 windows, as the command samples
  them, and took the memories as their LEF pins; LVS did the same, since the
  kit has no layout of them.
- The memories' timing rests on a typical-only Liberty derated by 10%, and
  their power on the specification's figures, so the slack at their pins,
  the power and the IR drop are estimates.
- The timing models carry the functional mode only, so ``scan_en`` has no
  arc and shift-mode timing at the array rests on the constraints' 5 ns
  budgets.
- The views check models each ring hop by its load and a lumped RC delay
  taken off the setup slack, not by extracted wires; the array's own
  routing, repeaters and flat timing are the array's.
- The views check times one export and one texture path against the port
  budgets, with the neighbour at the mean clock arrival, not the real
  texture unit or render back end.

Release 1.1
===========

``make signoff SIGNOFF_ARGS=--release`` rebuilt the slice from an empty build
folder at commit 3de7bba and took 47 minutes on 8 cores. With ``--release``
the sign-off command applies the release bars, under which nothing may stand
open, and compares the main figures with ``runs/signoff.csv`` of the closure
run at 2d151a2 (``power_recovery.rst``). The commit that holds this record
changes only ``runs/``, ``doc/`` and the README, so its design inputs are
those of the run. ``signoff lock`` passed on the locked testbench.

Sign-off command
----------------

::

  PASS  equiv        6 of 6 items passed, 316 s
  PASS  slack        36 of 36 items passed, 396 s
  PASS  drc          3 of 3 items passed, 1570 s
  PASS  ir           2 of 2 items passed, 1668 s
          pass drop/VDD: 2.103 % (at most 3), 14.7 mV at g_lane[1].u_lane.g_bank[1].u_bank.u_macro (123.124, 19.104)
          pass drop/VSS: 2.6329 % (at most 3), 18.4 mV at g_lane[0].u_lane.g_bank[2].u_bank.u_macro (63.524, 18.72)
  PASS  rtl          7 of 7 items passed, 1672 s
  PASS  mutants      2 of 2 items passed, 1712 s
  PASS  clocks       16 of 16 items passed, 1974 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS shader_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals the closure run's: setup +63.6 ps at SS, hold +30.0 ps
at SS and +10.3 ps at FF, shift setup +948.7 ps, 40,721 synthesized and
49,804 placed cells, 69.91 mW at TT (61.80 mW of it the memories), leakage
1.3096 mW, die area 23,474 um2, final utilization 52.4%. The worst hold on a
port path at FF is +21.0 ps (``ring_in_hop[4]``), and the sign-off command's
port skew is 43.4 ps at SS against 62.5.

Own checks
----------

All passed on the same layout:

- the clock tree at SS: insertion delay 324.5 ps, skew 53.9 ps (limits 350
  and 80 ps), the 171 early input captures at 245.5 to 277.7 ps reported
  apart, no clock net reaching registers without a buffer; its self-test
  failed, as it should, on a gated branch stripped of its buffers;
- the placed design in both modes, the floorplan and scan check (14 of 14,
  the frozen outline among them, 47.5% at the floorplan) and its self-test;
- the SLVT share (0 of 49,804 cells) and the final utilization (52.4%);
- the four-state check on the RTL and on the gated netlist;
- the scan shift through all eight chains of the hand-off netlist, in the
  order the tree stage wrote, and its self-test;
- the stall report at SS: the ready port flops to the five ``pipe_hold``
  copies (worst +848.9 ps), the copies to the enables of 307 gates against
  each gate's own clock (worst +248.9 ps), and the ready ports to 13 gate
  enables and the output registers (worst +119.4 ps), with no exception on
  the stall paths; and its self-test, 5 of 5;
- the views check, 20 of 20, and its self-test, 4 of 4.

Hold buffers by class (``flow/hold_buffers.tcl``): 982 scan hop, 592 port,
203 memory pin and 1,459 functional, 3,236 in all against release 1.0's
3,916.

Views check
-----------

``make check-views`` placed the 32 copies in R0, 8 columns by 4 rows, at
216.0 um by 172.8 um, with every M8 and M9 strap on its net's track and
every copy seeing the analysed feed points. OpenSTA read all 1,768 timing
groups of each model, one session a corner, and timed 2,150 pins:

============================ ============ ============ ===========================================
Class                        SS setup     FF hold      Wire of the longest bit
============================ ============ ============ ===========================================
Ring hop to the next row     +4406.9 ps   +113.0 ps    197.1 um, 33.8 fF, 64.4 ps lumped RC
Ring hop along a row         +4372.2 ps   +140.1 ps    298.4 um, 55.1 fF, 164.6 ps lumped RC
Export path to the array     +140.3 ps    +51.9 ps     at the budget of the constraints
Texture path to the array    +215.2 ps    +36.4 ps     at the budget of the constraints
============================ ============ ============ ===========================================

The neighbour registers were clocked at the mean arrival of the slice's port
registers (235.1 ps at SS, 139.9 ps at FF, the models' clock tree path). The
chains traced as the chain-order file lists them: chains 0 to 5 with 1,807
flops and chain 6 with 1,808 on ``clk``, chain 7 with 145 on ``ring_clk``.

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
- The views check models each ring hop by its load and a lumped RC delay,
  not by extracted wires.
- The idle power split is the project's own run (``make power-idle``) on the
  closure run's layout, which is the same layout; the sign-off command
  measures the workload only.

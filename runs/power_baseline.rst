Power baseline of release 1.0
=============================

The power of release 1.0 is split here by group, both on the sign-off
workload and with the slice idle after reset, as the baseline of the power
recovery of release 1.1. Both splits are of one layout: the
release run at a1d61c4 (``/var/cache/shader_slice/build_r3``, layout
``flow/6_final.odb``, parasitics ``flow/6_final.spef``, hand-off netlist
``views/shader_slice.v``). Its design inputs are those of 4da5cdd.

Runs
----

Workload
  The sign-off command's own figures, from the release run
  ``make signoff SIGNOFF_ARGS=--release`` at a1d61c4
  (``build_r3/signoff/shader_slice/report.json``: verdict PASS, release,
  test=workload, 6,579 ns, 100% of 278,202 pins annotated). They are
  tabulated here, not measured again, by::

    python3 tests/power/power_split.py signoff build_r3/signoff/shader_slice/report.json

Idle
  The project's own run on the same layout. ``tests/power/idle_tb.sv`` runs the
  hand-off netlist with the kit's cell models (four states, no cell delays),
  both resets asserted and released as the sign-off bench does, then
  ``clk`` at 1.25 ns and ``ring_clk`` at 5 ns with no attributes,
  ``exp_ready`` and ``tex_req_ready`` high, the ring quiet and ``scan_en``
  at 0. The VCD covers 3,200 ``clk`` cycles (4 us), from 400 cycles after
  the core reset is released; the bench saw no export, texture request or
  ring flit in it and ends with IDLE PASS. ``flow/power_split.tcl`` (in
  the layout tool) reads the layout, the TT Liberty of all three Vt and of the
  memories, the SPEF, the func-mode clocks of
  ``constraints/shader_slice.sdc`` behind a built tree and the VCD (scope
  ``idle_tb/dut``), and runs ``report_power``; ``tests/power/power_split.py``
  checks that report and prints the split. The commands were the make rules
  ``power-idle``, ``power-idle-selftest`` and ``power-split-workload``, then
  in a make file of their own (``tests/power/power_rules.mk``) and now in
  the project's make include, run on 2 threads from
  ``/var/cache/shader_slice/power_work/src``, a copy of 4da5cdd with the
  power files added::

    W=/var/cache/shader_slice/power_work
    make -f Makefile -f tests/power/power_rules.mk FLOW_DIR=$W/r3/flow VIEW_DIR=$W/r3/views \
      SIGNOFF_DIR=$W/r3/signoff CHECK_DIR=$W/checks THREADS=2 SIM_THREADS=2 \
      -o $W/r3/flow/6_final.odb -o $W/r3/flow/6_final.spef -o $W/r3/views/shader_slice.v \
      power-idle power-idle-selftest power-split-workload

  where ``$W/r3`` links to the release run's files and ``-o`` keeps make
  from rebuilding them. The simulation took about a minute and the power
  session about two.

Split
-----

In mW at TT, func mode. Leakage is inside the groups, not added to them.

=================================== ================ ================
Group                               Workload         Idle after reset
=================================== ================ ================
Memories, as sign-off counts them   61.80            61.68
  of which the kit's Liberty        42.30            42.18
  of which power.macro_mw           19.50            19.50
Clock network                        4.33             4.36
Registers                            9.20             7.60
Combinational                        2.22             0.06
Total                               77.54            73.69
Logic (total less memories)         15.74            12.01
Leakage (inside the groups)          1.36             1.35
  of which the memories              1.29             1.29
  of which the logic                 0.07             0.06
Pins annotated                      100% (sign-off)  100% (VCD)
=================================== ================ ================

Idle, the logic still draws 12.0 mW, 76% of its workload figure: the clock
network and the registers are 12.0 mW of it, and the combinational logic
almost nothing. Of the 12,795 registers, in the idle run:

- 7,444 sit on branches with no clock gate and are clocked every cycle:
  6.05 mW;
- 1,919 sit behind the two lane gates, which stay open in idle: 1.55 mW;
- 3,432 sit behind the wave-slot and slot gates, which are shut: 0.00 mW.

So the registers that clock gating by synthesis could stop in idle draw
about 7.6 mW, with a share of the clock network's 4.36 mW above them. The
memories' figure hardly moves, for the reason below.

Check of the script against the sign-off command
------------------------------------------------

``flow/power_split.tcl`` run on the sign-off command's own workload activity
(its ``activity/activity.tcl`` in place of a VCD, ``POWER_ACTIVITY_TCL``)
gives 42.30 mW of memories by Liberty (61.80 with power.macro_mw), 4.45 mW of
clock network, 9.20 of registers, 2.27 of combinational logic and 1.36 of
leakage: 77.72 mW in all against the command's 77.54, and 15.91 mW of logic
against 15.74. The groups follow the same rule (memories, then the cells that
drive a clock, then the registers). The gap of 0.12 mW in the clock network
and 0.05 mW in the combinational logic is the two sessions' differences:
this script runs the ungated clock network at the SDC's periods (the workload
ran ``ring_clk`` at 5.03 ns), where the command takes every pin from the
simulation, and it reads the flow's SPEF where the command extracts its own.
The idle bench runs the clocks at the SDC's periods, so that difference
does not arise there.

The check of ``power_split.py`` fails on a report line it can't parse, a
missing group, a cell with signal pins and no Liberty, groups that do not add
up to the total, and activity on under 95% of the pins. ``make
power-idle-selftest`` passed 4 of 4::

  pass  good: pins annotated by the activity file: 100.00% (279086 of 279086, the tool's count, ports included)
  pass  unparsed: failed as expected: FAIL  .../unparsed.rpt:21: unparsed line: 'Glue                 1.0e-03 1.0e-03'
  pass  missing: failed as expected: FAIL  missing group Clock in .../missing.rpt
  pass  annotated: failed as expected: FAIL  the activity file annotates 87.99% of the pins, under 95% (245578 of 279086)

The last case is a real power run on the idle VCD with the scopes of lane 1's
7,229 cells renamed, so that they match no instance.

What the figures rest on
------------------------

- Memories. The kit's fakeregfile and fakeram Liberty gives each memory a
  fixed 1.345 pJ on each edge of each clock pin (2.15 mW a clock pin at
  800 MHz; the register files have two clock pins, the program store one),
  128.9 uW of leakage and 0.013 pJ a transition on the other inputs. It has
  no energy for a read or a write, so its figure follows the memory clocks,
  which are not gated, and is the same idle and busy. The sign-off command
  adds the specification's figures (``power.macro_mw`` of
  ``signoff/shader_slice.limits.toml``: 2 mW each register file, 1.5 mW the
  program store, 19.5 mW for the ten copies) to the Liberty figure, at any
  activity. The idle figure "as sign-off counts them" adds the same 19.5 mW,
  so the two columns compare, but neither says what the memories really draw,
  and the logic row is the one to follow.
- Leakage. 1.29 of the 1.36 mW is the memories' fixed Liberty leakage; the
  logic's cells leak 0.07 mW. The release 1.1 target of at most 1.31 mW
  therefore asks the logic's leakage to fall to about 0.02 mW.
- Activity. Both runs are simulations without cell delays, so glitch power is
  left out. The idle bench loads no configuration over the ring and starts
  its window 400 cycles after reset; a slice that was configured, ran work
  and then went idle may hold other state (a lane disabled, say).
- On the ungated clock network (8,593 pins) the power tool takes the SDC's
  clock rather than the VCD; the bench runs its clocks at those periods.
  Behind every clock gate the VCD's activity counts, so a shut gate shows as
  a stopped clock.
- Corner and mode: TT only, func mode with ``scan_en`` held at 0; the
  parasitics are the flow's, from one set of RC rules.

Not covered: glitch power, the memories' real access energy, IR drop at the
idle power, other corners, the shift mode, and the power of the array's
wires between slices.

First whole sign-off run
========================

``make signoff`` rebuilt the slice from synthesis to GDS at commit b36a6e5 and
ran the whole sign-off command on it, in both modes (func and shift) and at
SS, TT and FF. It took 32 minutes on 8 cores. The verdict was::

  SIGNOFF FAIL shader_slice (not signed off): 24 passed; failed: crossings, ir, drc, sdc, record;
  not applicable: frozen, antenna, rebuilt, levels, faults

Passed
------

Lock, design, bench (12 runs), coverage (99.8% of lines, 99.5% of branches),
mutants (30 of 30, 20 of 20), gate simulation (24 runs on both netlists),
size, structure, equivalence with the synthesized netlist and with the RTL,
placement, macros, grid, routing (no router violation), LVS (the memories as
black boxes), parasitics, corners, slack, clocks, electrical, power and goals.

================= ========= ========= =========
Mode              Corner    Setup     Hold
================= ========= ========= =========
func              SS        +44.4 ps  +33.6 ps
func              FF        +303.3 ps +11.8 ps
shift             SS        +849.7 ps +33.6 ps
================= ========= ========= =========

The clock check read 211 ps of mean latency at SS and 18 ps of skew over the
registers, and 10.7 ps of port skew. Power on the workload was 77.4 mW.

Failed
------

``crossings`` found 48 crossings without an entry, all of them intended: the
two reset pins, the four levels of the word transfer and of the quiesce
handshake, the ring reset carried into clk, and the held address and data.
They are now listed with their schemes (commit 4207f9a).

``sdc`` failed on the scan ports in functional mode, which the limits give a
budget only in shift mode. A functional entry of 625 ps now covers them, the
ring chain's included (commit 4207f9a).

``ir`` read 3.54% on VDD and 19.2% on VSS, both at the temporary banks::

  fail drop/VDD: 3.5387 % (at most 3), 24.8 mV at g_lane[1].u_lane.g_bank[1].u_bank.u_macro (123.124, 19.104)
  fail drop/VSS: 19.193 % (at most 3), 134 mV at g_lane[1].u_lane.g_bank[0].u_bank.u_macro (97.508, 18.72)

``drc`` found two rules that stock blocks do not break, both in the stacked
vias of the grid between M5 and M8::

  fail rule/M6.W.2: 95 of 'Max. vertical width of M6 : 640nm' ...
  fail rule/V7.M7.EN.1: 11 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...

``record`` failed because ``runs/signoff.csv`` did not exist yet.

The project's own checks ran after the sign-off command, on the layout that
make rebuilt once the constraints of commit 4207f9a were in, and all passed:
insertion delay and skew, the placed design checks in both modes, the
floorplan and scan check (14 of 14), the SLVT share, the four-state check on
the RTL and the netlist (6 of 6 each) and the scan shift simulation (8 of 8
chains).

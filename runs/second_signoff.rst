Power grid fix and the second whole sign-off run
================================================

The first whole sign-off run (``first_signoff.rst``) failed the IR drop on
both rails and two DRC rules, all in the power grid.

Cause
-----

The VSS feed points lay on VSS M9 straps but over VDD M8 straps, about
2.75 um from the nearest VSS via array. The solver joined each such point to
one side of its M9 strap only, so at (114.16, 30.51) all 14.3 mA of the bump
ran along 18 um of 1.6 um M9. The VDD points happened to overlap their via
arrays, which is why VSS was far worse.

The stacked vias from M5 to M8 had 20 rows of V5 and V6 and 21 of V7. Each M6
landing was 54 nm wide and 1.536 um tall, over the 640 nm limit of M6.W.2,
and the extra V7 row at each end stood past the M7 of the V6 via, which broke
V7.M7.EN.1.

Fix
---

Commit c8ff7d4 puts every bump on a crossing of its own net's M8 and M9
straps, still one bump of each rail every 43.2 um. It holds the stacks to
eight rows, which keeps the M6 landing at 600 nm and gives V7 the rows of V6.
Fewer cuts alone raised the drop to 4.1% and 5.4%, so the M8 and M9 mesh was
made denser (1.92 um straps at a 10.8 um pitch, from 1.6 um at 21.6 um) and
the M5 straps over the memories closer (1.2 um, from 2.16 um). At 1.08 um the
last strap pair came within 0.11 um of the banks' pin edge and broke M4
spacing to the pin wires, so 1.2 um was kept.

=================== ================== ==================
Figure              First run          Second run
=================== ================== ==================
IR drop, VDD        3.54%, 24.8 mV     2.17%, 15.2 mV
IR drop, VSS        19.19%, 134 mV     2.71%, 19.0 mV
DRC, judged rules   106 markers        none
Setup, func, SS     +44.4 ps           +60.7 ps
Hold, func, FF      +11.8 ps           +16.4 ps
=================== ================== ==================

The remaining drop splits into about 17 mV in the M8 and M9 mesh, 13 mV in
the M5 straps over the banks and 4 mV in the vias. The banks dominate the
current.

Second run
----------

``make signoff SIGNOFF_ARGS=--record`` rebuilt the slice from an empty
build folder at commit c8ff7d4 and took 43 minutes on 8 cores::

  PASS  crossings    10 of 10 items passed, 401 s
  PASS  slack        36 of 36 items passed, 540 s
  PASS  clocks       16 of 16 items passed, 1516 s
  PASS  drc          3 of 3 items passed, 1811 s
  PASS  ir           2 of 2 items passed, 2059 s
          pass drop/VDD: 2.1669 % (at most 3), 15.2 mV at g_lane[1].u_lane.g_bank[1].u_bank.u_macro (123.124, 19.104)
          pass drop/VSS: 2.7121 % (at most 3), 19 mV at g_lane[0].u_lane.g_bank[2].u_bank.u_macro (63.524, 18.72)
  SIGNOFF PASS shader_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks then passed on the same layout: insertion delay 261.5 ps and
skew 39.3 ps over every register and memory clock pin, the placed design
checks in both modes, the floorplan and scan check (14 of 14), no SLVT cell,
the four-state check on the RTL and the netlist, and the scan shift through
all eight chains.

Not checked
-----------

The DRC deck ran on 50 of the die's 247 windows, as the sign-off command
draws them. The memories have no layout in the kit, so DRC and LVS took them
as their LEF pins, and their timing and power rest on a typical-only Liberty
and the specification's memory powers.

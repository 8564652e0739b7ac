Power grid of the 1 GHz grade
=============================

The 1 GHz grade ``shader_slice_x4_1ghz`` keeps the grid of the four-lane
slice as it is: M1 and M2 rails, M5 straps every 5.4 um, stacks of four cut
rows from M5 to M8, and the M8 and M9 mesh with a strap of each net every
7.2 um. It takes a feed point of each rail on every third M9 strap, 21.6 um
apart, where the four-lane slice takes every sixth. The points of the
four-lane slice's 43.2 um pattern stay, and the ones between them are added,
so that an array grid drawn for the grade also feeds the four-lane slice at
the points its own figures were analysed with. This record gives the
estimate that led to the choice, made before the grade's RTL freeze.

Setup
-----

The estimate was made on the released four-lane database of release 2.1
(final DEF SHA-256 ``df48bbf1...a81a5``, with the GDS and synthesized netlist
of the same run, copied to ``build/grid/db``), with the sign-off command's
own power and IR checks::

  signoff run build/grid/CONFIG.toml --only power,ir -j 2 --out build/grid/RUN

Each run took about 17 minutes, most of it in the power check, and one of
them ran with -j 4.

The configurations under ``build/grid`` are scratch files and are not
committed. The 800 MHz one is ``signoff/shader_slice_x4.toml`` with its files
pointed at the copy. The grade's configuration includes the grade's limits (2.5 mW for
each two-port memory and 1.875 mW for the program store), reads the grade's
constraints ``constraints/shader_slice_x4_1ghz.sdc`` and a copy of
``designs/shader_slice_x4.json`` with ``clk`` at 1.0 ns, so the power check
runs the workload test on the released four-lane netlist at 1 GHz. The feed
points were written by ``flow/ir_sources.py``, with ``--bump-pitch 21.6`` for
the denser grids.

The 800 MHz run gives the released figures exactly, so the setup is taken
as the sign-off's own:

=============================== ======== ============ ============
Run                             Power    VDD drop     VSS drop
=============================== ======== ============ ============
Release 2.1 sign-off, 800 MHz   76.46 mW 1.86%        2.69%
This setup, 800 MHz             76.46 mW 1.8601%      2.691%
=============================== ======== ============ ============

Results
-------

At 1 GHz the slice draws 94.97 mW at TT on the workload, 24% more than at
800 MHz, and the drop scales with it. With the four-lane feed points the
ground rail fails::

  FAIL  ir           1 of 2 items passed, 1034 s
          fail drop/VSS: 3.3481 % (at most 3), 23.4 mV at u_slice.g_lane[1].u_lane.g_bank[1].u_bank.u_macro (93.988, 18.72)

A feed point on every third strap brings both rails to about half the
limit. The chosen pattern reads::

  PASS  ir           2 of 2 items passed, 1036 s
          pass drop/VDD: 1.483 % (at most 3), 10.4 mV at u_slice.g_lane[2].u_lane.g_bank[1].u_bank.u_macro (127.972, 19.104)
          pass drop/VSS: 1.2473 % (at most 3), 8.73 mV at u_slice.g_lane[1].u_lane.g_bank[1].u_bank.u_macro (93.988, 18.72)

=================================== ======= ======= ================ ================
Feed points at 1 GHz                VDD     VSS     VDD drop         VSS drop
=================================== ======= ======= ================ ================
Every sixth strap (43.2 um)         15      15      2.3146%, 16.2 mV 3.3481%, 23.4 mV
Every third, kept points (chosen)   45      54      1.483%, 10.4 mV  1.2473%, 8.73 mV
Every third, centred phases         40      54      1.4784%, 10.3 mV 1.2473%, 8.73 mV
Every third, interleaved            54      54      1.2676%, 8.87 mV 1.2473%, 8.73 mV
=================================== ======= ======= ================ ================

The second row is the choice. The third is what the script's centring rule
picks at 21.6 um if the 43.2 um points are not kept. It moves every VDD column
by 14.4 um and leaves 24 um to the west and south edges. The fourth puts VDD
on 9.6 + 21.6 a and 9.6 + 21.6 b um, exactly half a pitch from VSS both ways.
It is the lowest for VDD, by 0.2 points, because a VDD row then runs 9.6 um
from the south edge, but it drops the four-lane slice's VDD rows. Every 1 GHz
row uses the same power, and the VSS points are the same in the last three.

Where the drop lies
-------------------

The check writes the current of every grid segment (``ir/NET.current.csv``).
To split the drop, the M8 and M9 mesh was solved again alone from that file,
with the stack currents that it gives, the check's sheet resistance of
0.401 ohm a square and the sources held at 0 V. A stack of four cuts on V5,
V6 and V7 is 7.05 ohm at the check's cut resistances. This split was made by
a scratch script under ``build/grid``, not a project check. Mesh and stack
together come within 1 mV of the check's figure at the memories.

========================================= ======== ====== ======= ============
Worst VSS pin, 1 GHz                      Total    Mesh   Stack   M5 and below
========================================= ======== ====== ======= ============
Bank memory, lane 1, bank 1, 43.2 um      23.4 mV  20.2   2.9     0.4
Same pin, 21.6 um                         8.7 mV   4.1    3.8     0.9
========================================= ======== ====== ======= ============

With the four-lane points the drop lies in the mesh. The eight bank memories
stand along the south edge, from y = 2.2 to 35.8 um, and with the 43.2 um
pattern the nearest row of VSS points is at y = 42.0 um. The memories draw
most of the slice's current (61.9 of 76.5 mW at 800 MHz), and it runs 20 to
40 um north through the thin M8 and M9 straps. The mesh alone reaches 21.7 mV at the south edge,
and the worst logic pins there read 20.6 mV. The stacks carry at most 0.97 mA
(6.9 mV, over the memories), and the M5 straps and rails add well under 1 mV
at the memories. VDD shows the same picture with 2.3%, since its nearest row
is at y = 24.0 um.

With points every 21.6 um the mesh drop falls to about 4 mV and the rest
splits about evenly between mesh and stacks. The remaining peaks are the bank
memories (8.1 to 8.7 mV on VSS, 10.1 to 10.4 mV on VDD) and the staging
memory at the north (8.4 mV on VSS). The logic rows just north of the banks,
near (74, 34) and (88, 34) um, read 8.3 mV on VSS and 9.6 mV on VDD, of which
3.7 to 3.9 mV lies below the stacks, in the M5 straps and the rails.
Neither wider M5 straps nor eight-row stacks are therefore needed, and the
four-row stacks stay.

Choice and what it asks of the array
-------------------------------------

The grade takes a feed point of each rail every 21.6 um. It costs no signal
track and changes no layout script, because the grade's grid is the four-lane
one.
It asks the shader array to land its grid on the grade's M9 straps at these
points, counted from each copy's origin:

===== ===================== ===================== ====================
Rail  x of the feed points  y of the feed points  Points on one copy
===== ===================== ===================== ====================
VDD   9.6 + 21.6 a um       24.0 + 21.6 b um      45
VSS   20.4 + 21.6 a um      20.4 + 21.6 b um      54
===== ===================== ===================== ====================

The four-lane slice's points are among them, so an array grid of this
pattern feeds both levels. A VSS point lies 10.8 um east and 3.6 um south of
the nearest VDD point. At 94.97 mW and 0.7 V each rail carries about 136 mA,
about 3.0 mA on average at a VDD point and 2.5 mA at a VSS point.

Open points
-----------

The estimate runs the released four-lane netlist at 1 GHz. The grade's own
netlist adds hold copies, faster arithmetic and repair, so its logic power
will be higher. The memories, which carry most of the current, are already at
the grade's figures. About 1.5 points of each rail's 3% are left for that.
The sign-off IR check on the grade's own final database is the figure that
counts. Wider or denser M5 straps were not tried, because the drop did not
call for them. Current density is not judged by the check and was not looked
at.

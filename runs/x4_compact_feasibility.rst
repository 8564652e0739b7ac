Feasibility route of the compact
================================

The compact ``shader_slice_x4_compact`` is the frozen four-lane netlist laid
out in the two-lane slice's outline of 186.57 um by 125.82 um, with the
two-lane pins and mesh. Before any other work on it, the netlist was taken
from the floorplan through placement (scan flip-flops, clock gates, 5% OCV
and the clock uncertainty) and the clock tree to the first global route, to
find whether the outline routes. This record gives that route, the attempts
at the congestion it showed, and the decision to go on.

Area at the floorplan
---------------------

The netlist is synthesized from the RTL copy that ECO 1's patches make
(55,430 cells). At the floorplan it fills 59.0% of the 22,143 um2 core before
taps, against the 54% by which the two-lane outline was fixed. That start is
the compact's own choice, for area.

============================== ===========
Item                           Area (um2)
============================== ===========
Standard cells, synthesized    8,990.7
Scan swap, 17,040 flip-flops   1,242.2
Memories                       2,842.4
Core                           22,143.4
Utilization before taps        59.0%
Placed (legalized)             61.7%
After repair on the routes     65%
============================== ===========

First global route
------------------

The first placement (settings of commit f1227f3) ended its first global route
2 tracks over the router's reserve, one on M4 and one on M6, with placed
timing of +65.3 ps at SS. The two edges over the reserve were:

- (29.07, 84.93) um in the scalar unit, with its nets and a leaf clock of its
  gated registers (``clknet_leaf_0_u_slice_u_scalar__0161_``). The edge
  crosses the column of the M5 straps at x = 29.46 and 29.65 um, whose rail
  vias land on M4 in every row, next to the stack from the VDD strap to the
  M8 row at (29.65, 85.2) um.
- (99.18, 120.84) um in the top rows between the north memories, with
  ``tex_req_data`` and ``tex_rsp_data`` port nets, request queue nets and
  two of its leaf clocks.

Tracing ``tex_req_data[0]`` on the placement showed the cause of the second:
its port buffer stood at (126.6, 123.4) um beside the request queue's output
register, and its pin at x = 5.8 um. Wire length is the same for a port
buffer anywhere between its driver and its pin, and timing-driven placement
left the buffers of the texture request bus beside their registers in the
east half of the request queue, so about a hundred port nets ran west along
the top rows to pins on the west half of the north edge.

Attempts
--------

Each attempt ran from the same netlist and floorplan through placement, the
clock tree and the first global route (the clock layer attempts from the
first placement's clock tree). Overflow is the total over the reserve in the
final congestion report of the first global route, which can be lower than
the last of the rounds that the router prints.

============================================== ========= ============= ==========
Attempt                                        Overflow  Placed slack  Adopted
============================================== ========= ============= ==========
First placement                                2         +65.3 ps      reference
Padding of 1 site on the request queue and     11        +50.3 ps      no
scalar unit cells (7,019 cells)
Cell density held to 50% in the north band     5         +56.5 ps      no
(y 112.86 to 123.66 um) during placement
Clock nets on M4 to M7                         3         n/a           no
Clock nets on M3 to M7                         3         n/a           no
Stacks of 3 rows from M5 to M8                 3         +63.7 ps      no
Stacks of 2 rows from M5 to M8                 1         +62.7 ps      with below
Texture request port buffers at their pins     4         +60.7 ps      no
Every output port buffer at its pin            1         +65.9 ps      with below
Every output port buffer at its pin and        0         +64.9 ps      yes
stacks of 2 rows
============================================== ========= ============= ==========

Padding and the density cap spread the cells that the outline no longer has
room for, and made the route worse. Giving the gated clock nets a lower
horizontal layer moved their tracks onto M4, which the rail vias already
crowd. With every output buffer at its pin the top rows cleared, and the
last edge over the reserve lay on M6 beside the staging memory's pin edge
(64.98, 93.48) um, where the memory grid's four-row stacks over the memory
take M6. With two-row stacks alone the scalar unit's edges cleared and the
top rows' edge stayed. The two fixes address different edges, and together
they end the first global route with no track over the reserve::

  [INFO GRT-9038] Overflow: 7 tracks on 7 gcell edges, 0 edges short of tracks.
  [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
  [INFO GRT-0096] Final congestion report:
  M4              536678        209458           39.03%             0 /  0 /  0
  M6              492537        197036           40.00%             0 /  0 /  0
  Total          3151185        914578           29.02%             0 /  0 /  0

Two-row stacks carry the current of the M5 straps to the mesh through half
the cuts, so the choice stands on the drop analysis in the compact's grid
record. Overflow moves by one to three tracks between placements that differ
only slightly, so a clean first route on one placement does not prove that
every later netlist of the compact routes clean.

Placed timing
-------------

On the adopted placement, setup at SS is +64.9 ps (5.2% of the period) with
ideal clocks, +67.2 ps on the first global route with the tree and +62.1 ps
after repair on the routes; hold after repair is +28.6 ps at SS and +8.9 ps
at FF. ``CLASS_SLACK_MAX=125 make trial-paths TOP=shader_slice_x4_compact``
groups the ends within 125 ps at SS:

========= ===== ===================================================================
Slack ps  Ends  Start and end
========= ===== ===================================================================
64.9      4     lane collector operand to the collector's pixel data
77.0      60    lane collector operand to the multiply-add's X1 product
93.6      4     multiply-add X2 magnitude to X3 sticky
101.4     1     texture queue count to the staging memory
104.4     4     texture queue count to the pick start
112.3     4     multiply-add X2 magnitude to X3 exponent
112.5     2     texture queue count to the in-flight quad
113.9     1     lane collector operand to the X1 addend sticky
119.4     7     multiply-add X2 magnitude to X3 fraction
========= ===== ===================================================================

Decision
--------

The outline routes with no track over the reserve at the first global route,
and placed timing is 5% of the period positive, so the compact goes on to
detailed routing and its first full pass with both fixes in
``flow/settings_x4_compact.tcl``. The port buffer step is in
``flow/place.tcl`` and does nothing for a level that names no ports.

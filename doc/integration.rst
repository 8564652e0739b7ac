Shader slice integration notes
==============================

The shader array places 32 copies of the shader slice from its abstract. This
guide gives you the rules for placing the copies, feeding their supplies,
clocking them, closing the configuration ring and joining their scan chains
and resets. The four-lane slice ``shader_slice_x4`` has the same ports and pin
groups in a larger die, and `Four-lane slice`_ gives the figures in which it
differs. Its 1 GHz grade ``shader_slice_x4_1ghz`` takes a four-lane copy's
place in the array, and `1 GHz grade`_ gives what changes with the faster
clock.

From release 2.1 the views of each level come from its ECO 1 database, in
which a ring flit spends one ring cycle in each slice instead of two (Shader
slice specification, ECO 1, the single-register ring stage). The base
databases stay buildable and signed off, but are not handed off. The outline,
pins and supply straps are those of release 2.0. Release 4.2 lays every
level out again with the core-reset port repair. The insertion delays given
below are those of the release 4.2 views, and the chain lengths, which the
repairs did not change, those of the release 2.1 views. The ring hop slacks
and IR drop were measured on the views of release 2.0 and earlier, before the
spare cells and ECO 1, and the port repair's record in ``runs/`` gives the
sign-off figures of the release 4.2 layouts. ``make check-views``
checks the rules against the views (see `Checking a placement`_).

Views
-----

``make views`` writes the hand-off views from the ECO 1 database
(``build/eco1/layout``) into ``build/views``, and ``make views
TOP=shader_slice_x4`` those of the four-lane slice from ``build/x4/eco1/layout``
into ``build/x4/views``, with ``shader_slice_x4`` in place of
``shader_slice`` in every name. The 1 GHz grade has no ECO database, and
``make views TOP=shader_slice_x4_1ghz`` writes its views from its own layout
(``build/x4_1ghz/flow``) into ``build/x4_1ghz/views``.

=================================== ==================================================
File                                Content
=================================== ==================================================
``shader_slice.gds``                Layout (from ``build/eco1/layout/6_final.gds``)
``shader_slice.lef``                Abstract: outline, signal pins on M4 and M5, supply
                                    pins on the M9 straps, M1 to M7 blocked
``shader_slice_ss.lib``,            Timing models at SS and FF, each written in a
``shader_slice_ff.lib``             session of its own, functional mode
``shader_slice.v``                  Scan-inserted netlist, without taps, fill and decap
``scan_chains.txt``                 Order of the eight scan chains, which ECO 1
                                    leaves as in the base
``shader_slice.sdc``                Constraints of the functional mode
``shader_slice_ss.spef``,           Parasitics (ASAP7 has one set of RC rules, so
``shader_slice_ff.spef``            both files are the same)
``shader_slice_insertion_ss.rpt``,  Insertion delay of each port group, one corner a
``shader_slice_insertion_ff.rpt``   session
=================================== ==================================================

The netlist holds the spare cells, whose inputs are tied, and the ring
node's 48 input flip-flops, which after ECO 1 feed only their scan chain.

The timing models carry the functional mode only. Shift mode, in which
``scan_en`` is high, is timed by the slice's own sign-off with 5 ns budgets at
every port and a 10 ns shift clock, so your shift-mode timing can use those
budgets for the scan ports and ``scan_en``.

Placement
---------

The die is 186.57 um wide and 125.82 um high, with its origin at the lower
left corner. Place every copy in orientation R0, with its origin on a grid
whose pitch in x and in y is a multiple of 43.2 um, and whose origin is the
array's origin (see `Power`_). The smallest pitch that leaves the slice's own
pin groups their channels is 216.0 um in x and 172.8 um in y (5 and 4 times
43.2 um), which gives 29.43 um between columns and 46.98 um between rows. A
larger multiple serves as well, for example to make room for a texture unit
that abuts the north edge.

Other orientations break the supply mesh. The slice's M9 straps run north to
south and its M8 straps east to west, every 10.8 um for each net, VDD at
9.6 um plus a multiple of 10.8 um from the origin and VSS at 6.0 um plus a
multiple of 10.8 um. Because neither the width nor the height is a multiple of
10.8 um, a mirrored copy puts the straps of one net on the tracks of the other:

=========== ================= =================
Orientation M8 straps         M9 straps
=========== ================= =================
R0          on their tracks   on their tracks
MX          off               on their tracks
MY          on their tracks   off
R180        off               off
=========== ================= =================

M1 to M7 are blocked over the whole die, so every array signal runs in the
channels between the copies: the export buses to the render back end, the
texture buses, the ring, scan, the resets and the clocks. Over a copy, only
the array's M8 and M9 supply mesh may run, on the same tracks as the slice's
straps.

Each edge holds one group of pins. The table gives the width of channel that a
group takes beside its edge, with half of the tracks of the three layers that
run along the channel (M3, M5 and M7 along a column, M2, M4 and M6 along a
row), which is 32 wires per um.

====== ======== ===== ======================================================= ===========
Edge   Layer    Pins  Group                                                   Channel
====== ======== ===== ======================================================= ===========
North  M5       339   ``tex_req_*``, ``clk``, ``tex_rsp_*``                   10.6 um
West   M4       251   ``attr_*``, ``ring_clk``, ``ring_rst_n``, ring ports    7.8 um
East   M4       276   ``exp_*``                                               8.6 um
South  M5       18    ``rst_n``, ``scan_en``, ``scan_in[*]``, ``scan_out[*]`` 0.6 um
====== ======== ===== ======================================================= ===========

A column channel at the smallest pitch holds the east group of the copy on its
left and the west group of the copy on its right (16.4 um) and leaves about
13 um, or 420 wires, for wires that pass. A row channel holds the north group
of the copy below and the south group of the copy above (11.2 um) and leaves
about 35 um. If the export buses of all four copies in a column run to the
array's edge in one column channel, that channel needs 34.5 um, so use a
column pitch of 259.2 um (six times 43.2 um) in that case.

Power
-----

The supply pins of the abstract are the slice's M9 straps, 1.92 um wide, 17 of
VDD and 17 of VSS, each running from 2.15 um to 123.67 um. Continue the
array's M8 and M9 mesh on the same tracks, VDD at 9.6 um and VSS at 6.0 um
plus multiples of 10.8 um from the array's origin, and join each copy at its
M9 pins.

The static IR drop of the slice (2.16% of VDD and 2.71% of VSS at commit
bcb803f, within the 3% of each rail that is the slice's share) was analysed
with one feed point of each rail every 43.2 um, on the M9 straps:

===== ===================== ===================== ====================
Rail  x of the feed points  y of the feed points  Points on one copy
===== ===================== ===================== ====================
VDD   9.6 + 43.2 a um       20.4 + 43.2 b um      15
VSS   38.4 + 43.2 a um      27.6 + 43.2 b um      12
===== ===================== ===================== ====================

The coordinates count from the array's origin. The array must put its bumps,
or the points where its upper grid lands on M9, on exactly this pattern.
Because every copy's origin lies on the 43.2 um grid, every copy sees the
feed points at the phase that was analysed, and the figure holds for every
copy as placed. A copy at another phase sees other feed points and is not
covered by the analysis.

At the sign-off workload the slice draws 69.9 mW at TT, 61.8 mW of it in the
memories, which is 99.9 mA on each rail at 0.7 V and 3.20 A for the 32 copies.
Each VDD feed point then carries 6.7 mA on average and each VSS point
8.3 mA. The drop of the array's own grid above the feed points is the array's
budget.

Clocks
------

``clk`` enters on M5 at the middle of the north edge (x = 93.28 um), and
``ring_clk`` on M4 on the west edge (y = 71.44 um). The two clocks are
asynchronous to each other.

The timing models count every arc from the clock pin, with the slice's own
tree inside. Balance your tree to the clock pins of the copies, so that every
copy's ``clk`` pin sees the same arrival, and clock each neighbour's port
registers at that arrival plus the slice's mean insertion delay of the port
group it faces. The slice's port budgets count from that mean arrival.

The insertion delay of the registers behind each port group is written per
corner into ``shader_slice_insertion_ss.rpt`` and ``_ff.rpt``. Earliest is
the early arrival; Mean and Latest are late arrivals, with the 5% OCV derate.

================= ========= ======= ========= ======= ======= ========= ======= =======
Group             Clock     Regs.   SS early  SS mean SS late FF early  FF mean FF late
================= ========= ======= ========= ======= ======= ========= ======= =======
North texture     clk       345     235.4     291.0   312.4   136.3     165.5   180.9
West attributes   clk       154     244.3     292.5   300.8   142.3     169.8   173.4
East export       clk       283     241.3     292.2   308.7   137.8     164.9   175.0
Ring              ring_clk  138     116.2     140.1   141.8   65.0      78.0    79.5
================= ========= ======= ========= ======= ======= ========= ======= =======

Times are in ps, from the release 4.2 views. The ring group counts the 48
input flip-flops that ECO 1 bypasses, which are clocked as before.

Ring
----

Both ring port groups are on the west edge: ``ring_in_*`` from 72.4 um to
95.8 um and ``ring_out_*`` from 96.8 um to 120.1 um. Connect each copy's
``ring_out_*`` to the next copy's ``ring_in_*`` bit for bit, with no logic
between. ``ring_out_ack`` follows the flit like the other ring outputs.

Close the ring through neighbouring copies only, so that no hop is long. With
8 columns by 4 rows, run east along row 0, walk the rows above it up and down
column by column from the east edge back to column 1, and return south along
column 0. A hop to the copy above runs up the west channel, about 200 um. A hop
along a row leaves the west edge, passes the copy in the row channel above or
below it and comes down the next west channel, about 300 um. A return from the
far end of the array, about 1.5 mm, would load each ring output with about
290 fF against the model's 92 fF limit and needs repeaters.

The ring runs at 200 MHz with 150 ps of uncertainty. On the views of release
2.0 the models left a hop's wire and any repeaters up to 4.37 ns at SS, and
at FF the worst hop kept 113.0 ps of hold slack with its wire's load. The
wire's own delay only adds to that, so no hop needed delay. In the ECO 1 views
each ``ring_in_*`` pin reaches its registers through the write decode, within
the same 2.5 ns budget, so read the room of a hop from the release record.

A flit spends one ring cycle in each slice of the ECO 1 database, and two in
a base database. The interface document defines the figures below (Shader
slice interface, Ring timing). Slice n is the target of a flit that leaves
the master with ``hop`` = n, and m is the number of register stages in the
master. The load time assumes that the master keeps one write outstanding
for each slice, sends one flit a cycle and has no write refused.

=================================================== ==================== ====================
Figure                                              ECO 1 (hand-off)     Base
=================================================== ==================== ====================
Stage latency, ``ring_in_*`` to ``ring_out_*``      1 ring cycle         2 ring cycles
Master to slice n                                   n + 1 ring cycles    2n + 2 ring cycles
Round trip through 32 slices                        32 + m ring cycles   64 + m ring cycles
Load of 256 words into each of 32 slices            256 x (32 + m) + 31  256 x (64 + m) + 31
Same, m = 1                                         8,479 ring cycles,   16,671 ring cycles,
                                                    42.4 us              83.4 us
=================================================== ==================== ====================

The load time falls by about half because the ring of 32 ECO 1 slices holds
32 registers, so the master can send every slice a new write every 32 + m
cycles. Each register stage of the master adds 256 ring cycles to the load.

Scan and resets
---------------

The slice has eight scan chains. Each scan flip-flop of the kit has only an
inverting output, so each flop inverts the data once: a pattern shifted into
a chain of odd length comes out inverted.

====== ============ ====== ====== ==========================
Chain  Clock        Two    Four   Output after shifting
                    lanes  lanes
====== ============ ====== ====== ==========================
0      ``clk``      1810   2425   as shifted in at two lanes,
                                  inverted at four
1 to 6 ``clk``      1811   2425   inverted
7      ``ring_clk`` 146    146    as shifted in
====== ============ ====== ====== ==========================

These lengths are those of the release 2.1 views (the release run at
3e4255c). They count the spare flip-flops, 26 in chains 0 to 6 and one in
chain 7 at two lanes (32 and one at four), and the ring node's 48 input
flip-flops, which stay in chain 7 after ECO 1. Take the length and the
inversion of each chain from ``scan_chains.txt``.

The clock tree stage orders each chain by clock leaf, after the tree is
built, so ``scan_chains.txt`` lists the order that the hand-off netlist holds,
and the scan shift simulation runs on that netlist.

``scan_in[k]`` and ``scan_out[k]`` stand side by side on the south edge.
Join chain k of each copy to chain k of the next copy in the array's own
order, or bring each copy's chains to the array's scan controller. Keep chain
7 on ``ring_clk`` apart from the others, because it shifts on the other clock.
``scan_en`` (south edge) switches every scan flop and holds the clock gates
open. Distribute it as a tree that reaches every copy within 5 ns of the
shift clock edge.

``rst_n`` (south edge) and ``ring_rst_n`` (west edge) may change at any time.
Each feeds only the two-flop synchronizer of its own domain, so you can
distribute them as plain nets or trees without balancing. The slice times them
to their synchronizers within 1.25 ns of the pin. Each reset must stay low
across a rising edge of its own clock, and ``ring_clk`` must run for a core
reset to complete (Shader slice specification, Resets). The attribute source, the texture unit
and the render back end share the core reset with the slice.

Four-lane slice
---------------

``shader_slice_x4`` is 196.29 um wide and 132.30 um high. Its GDS top cell,
LEF macro, Liberty cell and netlist module are named ``shader_slice_x4``, and
its Liberty libraries ``shader_slice_x4_ss`` and ``shader_slice_x4_ff``. The
rules of the sections above hold for it, except for the figures given here.
They come from the four-lane record run at commit 10cf5a1, its views and its
sign-off, except the insertion delays, which are those of the release 4.2
views.

Four-lane placement
~~~~~~~~~~~~~~~~~~~

Place the four-lane copies at a pitch of 259.2 um in x and 172.8 um in y (6 and
4 times 43.2 um), in R0, with their origins on the 43.2 um grid. This leaves
62.91 um between columns and 40.50 um between rows.

The render back end sits across the array, so the export buses of a column run
in the channel east of it to the array's edge. Beside the copy nearest that
edge, the channel carries the east group of that copy, the export buses of the
other three copies of the column and the west group of the copy on its right.
The texture buses of a copy leave its north edge into the row channel above it
and pass no other copy. If your texture unit lies elsewhere, add its buses to
the row channel. Both channels also carry one ring hop, the scan links, the
resets and the clocks, each clock with a shield on either side. The widths are
counted as in `Placement`_, at half of the tracks of the signal layers that run
along the channel (M3, M5 and M7 along a column, M2, M4 and M6 along a row),
which is 32.1 wires per um.

============================================= =============== ============
Wires                                         Column channel  Row channel
============================================= =============== ============
Pin group of the copy on the left or below    276 (east)      339 (north)
Pin group of the copy on the right or above   251 (west)      18 (south)
Export buses of the other copies of a column  828             none
Ring hop, ``ring_out_*`` to ``ring_in_*``     48              48
Scan links and ``scan_en``                    9               9
``rst_n`` and ``ring_rst_n``                  2               2
``clk`` and ``ring_clk``, three tracks each   6               6
Total                                         1,420           422
Width needed                                  44.21 um        13.14 um
Width at 259.2 by 172.8 um                    62.91 um        40.50 um
============================================= =============== ============

A column pitch of 216.0 um leaves 19.71 um, less than half of what the column
channel needs, so 259.2 um is the smallest column pitch on the grid. It keeps
18.70 um, about 600 wires, to spare. The row pitch stays at 172.8 um with
27.36 um to spare. A texture unit that you place in the row channel takes its
height from that spare, or from a larger row pitch.

The smallest pitch, 216.0 um by 172.8 um, holds the 32 copies without overlap,
and every path that the views check times there keeps positive slack. Its
column channel holds the two pin groups, the ring hop, scan, resets and clocks
(592 wires, 18.43 um) with 1.28 um to spare, but no export bus of another
copy, so it does not serve the array described here.

Four-lane power
~~~~~~~~~~~~~~~

The M8 and M9 straps run every 7.2 um for each net, VDD at 9.6 um and VSS at
6.0 um plus multiples of 7.2 um from the origin. Continue the array's mesh over
a copy at that pitch. Both pitches above are multiples of 7.2 um, and the
orientation table of `Placement`_ holds for the four-lane slice too, so keep
every copy in R0. The supply pins of the abstract are 26 VDD and 27 VSS straps
on M9, 1.92 um wide, each running from 2.15 um to 130.15 um.

Every sixth strap takes a bump at the 43.2 um pitch. The static IR drop of
the four-lane slice is 1.86% of VDD and 2.69% of VSS with these feed points:

===== ===================== ===================== ====================
Rail  x of the feed points  y of the feed points  Points on one copy
===== ===================== ===================== ====================
VDD   9.6 + 43.2 a um       24.0 + 43.2 b um      15
VSS   20.4 + 43.2 a um      42.0 + 43.2 b um      15
===== ===================== ===================== ====================

The coordinates count from the array's origin, as for the two-lane slice. The
phases differ from the two-lane slice's, so a bump pattern drawn for one level
does not serve the other.

At the sign-off workload the four-lane slice draws 76.03 mW at TT, 61.89 mW of
it in the memories. That is 108.6 mA on each rail at 0.7 V, 3.48 A for the 32
copies and 7.2 mA on average at each feed point of either rail.

Four-lane clocks
~~~~~~~~~~~~~~~~

``clk`` enters on M5 at the middle of the north edge (x = 98.12 um), and
``ring_clk`` on M4 on the west edge (y = 75.04 um). Clock the neighbours as
`Clocks`_ describes, with these insertion delays from
``shader_slice_x4_insertion_ss.rpt`` and ``_ff.rpt``:

================= ========= ======= ========= ======= ======= ========= ======= =======
Group             Clock     Regs.   SS early  SS mean SS late FF early  FF mean FF late
================= ========= ======= ========= ======= ======= ========= ======= =======
North texture     clk       350     255.0     304.4   319.6   142.8     170.3   180.8
West attributes   clk       154     238.6     293.3   319.6   137.8     168.1   180.8
East export       clk       288     255.8     303.6   319.6   144.2     171.2   180.8
Ring              ring_clk  138     113.2     142.2   145.9   64.5      79.3    81.6
================= ========= ======= ========= ======= ======= ========= ======= =======

Times are in ps, with the 5% OCV derate.

Four-lane ring, scan and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ring_in_*`` runs from 76.1 um to 101.3 um on the west edge and
``ring_out_*`` from 101.8 um to 127.0 um. Close the ring in the order of
`Ring`_. At 259.2 um by 172.8 um a hop to the copy above is about 200 um long
and a hop along a row about 350 um. On the views of the record run at 10cf5a1
the models left a hop's wire and any repeaters up to 4.41 ns at SS, and at FF
the worst hop kept 108.2 ps of hold slack, so no hop needed delay. The ring
latency and load time of `Ring`_ hold at four lanes.

The chains and their joining follow `Scan and resets`_, with these lengths:

============ ============ ====== ==========================
Chain        Clock        Flops  Output after shifting
============ ============ ====== ==========================
0, 1, 3, 5   ``clk``      2420   as shifted in
2, 4, 6      ``clk``      2421   inverted
7            ``ring_clk`` 145    inverted
============ ============ ====== ==========================

Release 2.1 adds 32 spare flip-flops to chains 0 to 6 and one to chain 7 of
the four-lane slice.

The resets and ``scan_en`` enter on the same edges as in the two-lane slice
and need the same distribution.

1 GHz grade
-----------

``shader_slice_x4_1ghz`` is the four-lane slice closed at a core clock of
1.00 ns at SS. It has the function, outline, pins and supply straps of
``shader_slice_x4``, so you place it at the same 259.2 um by 172.8 um pitch, in
R0 on the 43.2 um grid, with the same channels, and join its ring, scan chains
and resets in the same way. The rules of `Four-lane slice`_ hold for it except
for the figures given here. Its GDS top cell, LEF macro, Liberty cell and
netlist module are named ``shader_slice_x4_1ghz``, and its Liberty libraries
``shader_slice_x4_1ghz_ss``, ``shader_slice_x4_1ghz_tt`` and
``shader_slice_x4_1ghz_ff``.

The grade is built from the RTL that ECO 1's patches make, so its ring node has
one register a slice from synthesis on and its netlist holds no bypassed input
flip-flops. Its views come from its own final layout. Figures in this section
are from the grade's first full pass (the layout made at commit 92644f3, its
views and its sign-off) unless a figure names another run. The insertion
delays are those of the release 4.2 views.

Clocks and budgets at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's constraints are ``constraints/shader_slice_x4_1ghz.sdc``. The
texture unit, the attribute source and the render back end run on the grade's
core clock, so each port budget keeps its share of the period.

=================================== ================= =================
Item                                Four-lane slice   1 GHz grade
=================================== ================= =================
``clk``, functional                 1.25 ns           1.00 ns
``clk`` setup and hold uncertainty  35 ps and 8 ps    35 ps and 8 ps
``ring_clk``, functional            5.0 ns            5.0 ns
Shift, both clocks                  10 ns             10 ns
``tex_req_*``, ``tex_rsp_*``        500 ps            400 ps
``attr_*``                          560 ps            448 ps
``exp_*``                           690 ps            552 ps
Ring ports                          2.5 ns            2.5 ns
Scan ports, functional              625 ps            500 ps
=================================== ================= =================

The budgets count from the mean insertion delay of the port group, as
`Clocks`_ describes. Balance your tree to the copies' ``clk`` pins and clock
the neighbours with these insertion delays from
``shader_slice_x4_1ghz_insertion_ss.rpt`` and ``_ff.rpt``:

================= ========= ======= ========= ======= ======= ========= ======= =======
Group             Clock     Regs.   SS early  SS mean SS late FF early  FF mean FF late
================= ========= ======= ========= ======= ======= ========= ======= =======
North texture     clk       350     218.1     289.2   312.4   124.6     159.7   172.7
West attributes   clk       154     214.5     258.6   286.5   121.9     147.7   160.8
East export       clk       288     218.6     276.6   280.3   123.7     152.6   155.7
Ring              ring_clk  90      109.8     136.8   140.6   63.0      76.6    78.0
================= ========= ======= ========= ======= ======= ========= ======= =======

Times are in ps, with the 5% OCV derate. The ring group counts 90 registers
against the four-lane slice's 138, because the grade's ring node has no input
register.

Power at 1 GHz
~~~~~~~~~~~~~~

The grade keeps the four-lane grid and straps, but it needs a feed point of
each rail on every third M9 strap, 21.6 um apart, where the four-lane slice
takes every sixth. This is a condition on the array. Put the array's bumps,
or the points where its upper grid lands on M9, on this pattern, counted from
each copy's origin:

===== ===================== ===================== ====================
Rail  x of the feed points  y of the feed points  Points on one copy
===== ===================== ===================== ====================
VDD   9.6 + 21.6 a um       24.0 + 21.6 b um      45
VSS   20.4 + 21.6 a um      20.4 + 21.6 b um      54
===== ===================== ===================== ====================

Every copy's origin lies on the 43.2 um grid, a multiple of 21.6 um, so the
pattern is the same when counted from the array's origin. The four-lane
slice's points (`Four-lane power`_) are among these, so one array grid feeds
copies of both levels. The four-lane points alone do not serve the grade. On
them the released four-lane netlist run at 1 GHz gave 3.35% of drop on VSS,
above the 3% share (the grade's grid record in ``runs/``).

With the denser points the grade's static IR drop is 1.48% of VDD and 1.25% of
VSS. At the sign-off workload the grade draws 95.70 mW at TT, 77.02 mW of it in
the memories and 1.32 mW in leakage, where the four-lane slice of release 2.1
draws 76.47 mW. That is 136.7 mA on each rail at 0.7 V, 4.37 A for the 32
copies, and on average 3.0 mA at each VDD point and 2.5 mA at each VSS point.
The memories' power rests on their typical-only models, so these figures are
estimates.

Ring and scan at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~

The ring pins, the ring clock and the ring budgets are those of the four-lane
slice. A flit spends one ring cycle in each slice, as in the ECO 1 views, so
the ECO 1 column of `Ring`_ holds for the grade in cycles and, with the ring
clock unchanged, in time. A write reaches slice n in n + 1 ring cycles, and a
load of 256 words into each of 32 slices takes 256 x (32 + m) + 31 ring
cycles, which is 8,479 cycles or 42.4 us with one master register. The
project's ring load simulation read 8,479 ring cycles on the grade. Each
``ring_in_*`` pin reaches its registers through the write decode, within the
2.5 ns budget.

The chains follow `Scan and resets`_, with these lengths from the grade's
``scan_chains.txt``:

============ ============ ====== ==========================
Chain        Clock        Flops  Output after shifting
============ ============ ====== ==========================
0, 1, 3, 5   ``clk``      2471   inverted
2, 4, 6      ``clk``      2472   as shifted in
7            ``ring_clk`` 98     as shifted in
============ ============ ====== ==========================

Chain 7 is shorter than the four-lane slice's, because the grade's ring node
has no input register.

Texture latency at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~~~

The texture latency that the slice hides at the full rate is a number of core
cycles (Shader slice specification, Latency hidden at the full rate), and the
grade reads the four-lane figures in cycles. At 1.00 ns those cycles are 20%
less time than at 1.25 ns. A texture unit on the grade's core clock whose
latency is fixed in cycles is therefore served as the four-lane slice is. A
latency that is fixed in time takes 25% more cycles at the grade, and lowers
the rate sooner, as the interface document describes (Shader slice interface,
Conditions on the neighbours).

Compact slice at a two-lane slot
--------------------------------

``shader_slice_x4_compact`` is the four-lane slice at 800 MHz laid out in the
two-lane slice's die. It has the two-lane outline of 186.57 um by 125.82 um,
the two-lane pin names, layers and positions on all four edges, and the
two-lane M8 and M9 straps on the same tracks. You therefore place it where a
two-lane copy would stand, in R0 on the 43.2 um grid at 216.0 um by 172.8 um,
or at 259.2 um in x where the export buses gather, with the channels of
`Placement`_. Its function and its behaviour at the ports are those of the
four-lane slice. Its GDS top cell, LEF macro, Liberty cell and netlist module
are named ``shader_slice_x4_compact``, and ``make views
TOP=shader_slice_x4_compact`` writes its views into ``build/x4_compact/views``.

Like the grade, the compact is built from the RTL that ECO 1's patches make,
so a flit spends one ring cycle in each slice and the ECO 1 column of `Ring`_
holds. The chains are joined as `Scan and resets`_ describes. In the current
build chains 0 to 6 hold 2,425 flip-flops each and come out inverted, and
chain 7 on ``ring_clk`` holds 98 and comes out as shifted in. Take the lengths
from the level's ``scan_chains.txt``.

A two-lane slot takes the compact only under the conditions of the next three
sections: the feed points, the clock arrivals of the neighbours and the
four-lane rates of the texture unit and the render back end. The compact gives
twice the two-lane copy's rate only where the slot meets all of them.

Feed points at a compact slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact draws the four-lane current through the two-lane mesh, so it
needs a feed point of each rail on every other M9 strap, twice as many as a
two-lane copy. Put the array's bumps, or the points where its upper grid lands
on M9, on this pattern:

===== ===================== ===================== ====================
Rail  x of the feed points  y of the feed points  Points on one copy
===== ===================== ===================== ====================
VDD   9.6 + 21.6 a um       20.4 + 21.6 b um      45
VSS   16.8 + 21.6 a um      6.0 + 21.6 b um       48
===== ===================== ===================== ====================

Every copy's origin lies on the 43.2 um grid, so the pattern is the same
counted from the array's origin or from the copy's. The points stand on the
two-lane mesh's own straps (VDD at 9.6 + 10.8k um, VSS at 6.0 + 10.8k um).
They keep the two-lane points (`Power`_, VDD at x = 9.6 + 43.2a um and VSS at
x = 38.4 + 43.2a um) and add one between each pair, so one array grid drawn to
this pattern also feeds two-lane copies, on straps of the right net. The drop
of the compact is analysed with exactly these points, and the two-lane points
alone are not enough for it.

Do not take the grade's 21.6 um pattern (`Power at 1 GHz`_) for a two-lane
slot. Its VSS points at x = 20.4 + 21.6a um land on the two-lane mesh's VDD
straps, so an array grid drawn to it joins the two rails at every such slot.

Clocks at a compact slot
~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` and ``ring_clk`` enter at the two-lane pins (`Clocks`_). Balance your
tree to the copies' ``clk`` pins, and clock each neighbour at the copy's
``clk`` arrival plus the compact's mean insertion delay of the port group
that it faces. The compact writes these delays into
``shader_slice_x4_compact_insertion_ss.rpt`` and
``shader_slice_x4_compact_insertion_ff.rpt``. The figures below are those of
the release 4.2 views.

================= ========= ======= ========= ======= ======= ========= ======= =======
Group             Clock     Regs.   SS early  SS mean SS late FF early  FF mean FF late
================= ========= ======= ========= ======= ======= ========= ======= =======
North texture     clk       350     242.7     295.9   311.9   140.8     169.4   177.6
West attributes   clk       154     244.6     297.0   303.8   141.9     171.1   175.5
East export       clk       288     235.8     290.7   302.2   136.2     166.1   171.5
Ring              ring_clk  90      94.2      117.6   121.2   53.5      64.9    67.0
================= ========= ======= ========= ======= ======= ========= ======= =======

Times are in ps, with the 5% OCV derate.

A two-lane slot clocks its neighbours at the two-lane means. The compact's
tree is planned to those means, within 10 ps at SS and 6 ps at FF, and meets
them for every group, so a slot can keep its neighbours' clocks. The compact
takes its tree about 18 ps later at SS with a delay cell at its root, so that
its groups meet the two-lane slice's:

================= ============ ============== ============ ==============
Group             Two-lane SS  Compact SS     Two-lane FF  Compact FF
                  mean         mean           mean         mean
================= ============ ============== ============ ==============
North texture     291.0        295.9 (+4.9)   165.5        169.4 (+3.9)
West attributes   292.5        297.0 (+4.5)   169.8        171.1 (+1.3)
East export       292.2        290.7 (-1.5)   164.9        166.1 (+1.2)
================= ============ ============== ============ ==============

The views check compares these reports with the two-lane slice's and fails
outside the windows. It leaves the ring group out, since a ring hop's
neighbours are other copies: the compact's arrives 22.5 ps before the
two-lane slice's at SS and 13.1 ps before it at FF, against budgets of half a
ring cycle.

Four-lane conditions on the slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact exports a quad every 16 cycles where a two-lane copy exports one
every 32, so its neighbours must move twice the traffic. For a 16-instruction
program with two FETCHes a wave, the slot must meet the compact's column, in
which the request, texel and export rates are averages over a wave:

============================================ ===================== =====================
Condition                                    Two-lane copy         Compact
============================================ ===================== =====================
Texture unit takes a request                 every 16 cycles       every 8 cycles
Texture unit returns a texel                 every 4 cycles        every 2 cycles
Texture unit returns each texel within       the two-lane latency  the four-lane latency
Render back end takes an export quad         every 32 cycles       every 16 cycles
============================================ ===================== =====================

The latencies are those that the specification gives for the full rate, and
they depend on the program (Shader slice specification, Latency hidden at the
full rate). The cycles are those of the 800 MHz core clock.

Rate at the slot's latency
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make slot-rate TOP=shader_slice_x4_compact`` runs the workload of each
level's own bench with every texel returned a fixed number of cycles after
its request, on the compact and on the two-lane slice, over seeds 1 to 4. It
writes the table to ``build/x4_compact/flow/checks/slot_rate/slot_rate.txt``
and fails if a run does not complete or prints no rate. The specification
gives the rates of its run at commit 988cbb0 (Shader slice specification,
Latency hidden at the full rate), and the compact reads the four-lane figures
there exactly.

The compact doubles a two-lane copy's rate only up to about 64 cycles of
texture latency. At 108 cycles it gives 1.68 times the two-lane rate, and at
180 to 236 cycles, where a two-lane slot's texture unit may lie, 1.09 to 1.17
times. At a two-lane slot whose texture unit and render back end stay as they
are, count on about the two-lane rate.

Checking a placement
--------------------

``make check-views`` reads the views and checks them as the array uses them.
``make check-views TOP=shader_slice_x4`` checks the four-lane views at the
recommended pitch and again at the smallest pitch, and names the items of the
second run after that pitch.

* It places the 32 copies in R0 at the level's pitch and fails on an overlap,
  a copy off the 43.2 um grid, another orientation, an M8 or M9 strap off the
  array's tracks of its own net, or a copy that sees other feed points than
  the analysed ones. It prints, for each orientation, whether the straps stay
  on their tracks.
* At the four-lane level it counts the pin groups of each edge in the abstract
  and adds the wires of `Four-lane placement`_, and fails where a column or row
  channel between neighbouring copies is narrower than that count asks for.
  At the smallest pitch it leaves out the export buses of other copies.
* It reads each timing model in OpenSTA, one session a corner, with 32
  instances whose ring is closed as described above. It times every ring hop
  (setup at SS, hold at FF), loading each hop with its wire, and one export
  and one texture path against their port budgets. It fails on a negative
  slack, on a model arc that is not read, on a pin with no timing, on an
  unconstrained pin, on a ring output above its capacitance limit, and on a
  hop whose lumped wire delay exceeds its setup slack.
* It traces each scan chain of the netlist and compares its length, clock and
  flops with ``scan_chains.txt``, and compares the abstract's pins and the
  models' pins with the netlist's ports.

``make check-views-selftest`` shows the check failing on a copy moved off the
grid, a model with one arc removed, a chain order with two flops swapped and
a missing model. At the four-lane level it also moves the east half of the
array one grid step west, which leaves a column channel of the smallest pitch
between columns 3 and 4, and expects the channel check to fail there. Both run
among the own checks of ``make signoff``.

``make check-views TOP=shader_slice_x4_1ghz`` checks the 1 GHz grade at the
four-lane pitches with the grade's clock and port budgets, which it reads
from the hand-off constraints and compares with its own, and also times the
TT model. For every level it checks that the netlist defines only the macro's
module, and that the LEF macro, each Liberty cell, the GDS top cell, the SPEF
design and the constraints' design all carry the macro name. With the grade's
feed points every 21.6 um, a copy sees a row of VDD bumps 2.4 um above its
south edge, on its M9 straps but south of its first M8 VDD strap, which the
drop analysis does not take. The check lists such points and fails only
where an analysed point is not seen, since an extra feed point can only lower
the drop. On the first full pass's views it passed 39 items at both pitches,
with these slacks (ps):

============ ============ ============ =============================
Corner       Export       Texture      Ring hops
============ ============ ============ =============================
SS setup     90.5         133.7        over 4,000
TT setup     181.6        265.2        over 4,000
FF hold      32.7         37.7         129.7 vertical, 165.3
                                       horizontal at the smallest
                                       pitch
============ ============ ============ =============================

``make check-views TOP=shader_slice_x4_compact`` checks the compact at the
two-lane pitches, 216.0 um and 259.2 um by 172.8 um, with its TT model and the
one-name check. It also fails on a feed point that lands on a strap of the
other net, in a copy or in the array's mesh, and compares the compact's
port-group insertion reports with the two-lane slice's in ``build/views``
(within 10 ps at SS and 6 ps at FF). On the views of the signed-off layout of
commit 7008b3c it passed 41 items, with 154 ps of setup slack or more on the
export and texture groups at SS and 46 ps of hold or more at FF.

Its self-test also expects the check to fail on a LEF, netlist, TT model and
GDS each renamed to another level's name, on a missing TT model and on a
wrong clock period in the constraints.

Figures of the release run
--------------------------

The release record in ``runs/`` lists the figures that ``make check-views``
printed on the release run's views.

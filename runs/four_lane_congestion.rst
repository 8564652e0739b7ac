Four-lane global routing congestion
===================================

The four-lane record run at cb85ce5 ended global routing with 85 tracks over
the adjusted capacity on 79 gcell edges, and 69 after the repair's incremental
route. Detailed routing cleared them (0 router violations), but the guides
that it started from ran over. This record finds the causes on the congestion
map and fixes them in the floorplan and the grid, so that global routing ends
with no overflow before detailed routing starts.

Every trial below rebuilt the frozen RTL's netlist from the floorplan, or from
the stage that its change touched, and was judged at global routing, before
any detailed routing.

North edge
----------

Of the 85 tracks, 65 lay over the staging memory and in the 2.16 um core
margin above it (x 69.8 to 78.2 um, y 102 to 132.3 um). The nets there were
texture request ports (``tex_req_data``, 324 of the 413 net entries in that
area of the congestion report) and the staging memory's own nets::

    violation type: Horizontal congestion
        srcs: net:tex_req_data[104] net:tex_req_data[106] net:tex_req_data[115] ...
        comment: capacity:26 usage:28 congestion:2
        bbox = (76.9500, 131.1000) - (77.5200, 131.6700) on Layer -

The request pins stand on the north edge from 5.9 um to 93.2 um. Their
registers in the request queue sit east of the staging memory (x 91 to
141 um), and the port buffers ahead of the pins sat against the memory's east
edge (x 79 to 83 um), because the memory reached the core edge and left no
row above it. About 190 request wires therefore ran west through the margin
or over the memory, where M2 and M4 are blocked and M6 is the only
horizontal layer.

A first trial kept the north pin rows off the stretches over the two north
memories (73 tracks). The buffers stayed east of the staging memory and the
wires went over it as before, so that trial was dropped. A channel of 20 rows
(5.4 um) between the north memories and the core edge took the north
overflow to zero: the port buffers moved over the memory and the wires run
in the channel.

Bank row
--------

With the channel, 39 tracks stayed over, 32 of them on M6. Most lay over the
banks of lanes 0 and 1, where M1 to M4 are blocked and M6 carries every
horizontal wire between neighbouring lane channels, one track over on each
edge, and a few in the scheduler and scalar unit north-west of the middle.
The four-lane mesh has a strap of each net every 7.2 um on M8, and every
M5 strap over a memory (1.2 um apart) climbs to each of them in a stack of
8 cut rows, whose M6 landings took about a third of M6 over the banks. Four
rows a stack over the memories gave the channel trial 14 tracks, and its
timing at global routing went from +27.4 ps to +57.5 ps at SS.

The last tracks were single edges over the reserve on M6. The reserve is
25% on every layer, for the access that detailed routing needs to cell pins,
which M6 does not have. A reserve of 15% on M6 left one edge at one track,
with the tightest area at 99% of what detailed routing can fill. A reserve of
10% or none gave no overflow, but the tightest area then read 115% and 119%,
so those were not taken. A lower placement density (0.60 or 0.58) did not
help.

========================================== ======== ======== ============== ==========
Trial (frozen RTL)                         Overflow After    Tightest area  SS setup
                                           (tracks) repair                  at GR (ps)
========================================== ======== ======== ============== ==========
Record run cb85ce5                         85       69       98%, north     +32.4
North pins off the memories                73       57       96%, north     +26.0
Channel 5.4 um                             39       26       92%            +27.4
Channel 10.8 um                            34       22       94%            +34.9
Channel 5.4, density 0.58                  31       18       96%            +24.4
Channel 5.4, reserve 15% on every layer    10       8        104%           +27.2
Channel 5.4, M6 reserve 10%                0        0        115%           +27.6
Channel 5.4, stacks of 4 rows              14       2        94%            +57.5
Channel 10.8, stacks of 4 rows             16       12       92%            +67.2
Channel 5.4, stacks of 4 rows, M5 2.4 um   36       15       92%            +33.9
Channel 5.4, stacks of 4, M6 reserve 20%   1        1        101%           +64.2
Channel 5.4, stacks of 4, M6 reserve 15%   1        1        99%            +60.1
Same, density 0.60                         4        3        104%           +61.0
========================================== ======== ======== ============== ==========

The trials ran at four to eight threads, so their placements differ in
detail, and the residual count of a few tracks moves between them by about
as much as between settings.

Fixed RTL
---------

The four-lane RTL then changed to stop lost issue cycles (commit 2aa5cb6), and
its first flow, with the channel, the memory stacks of four rows and the M6
reserve (commit 7fd1f0c), ended global routing with 3 tracks over and 2 after
the repair, all on M6 in the scheduler and scalar unit (x 34.2 um to 34.8 um,
y 88.9 um to 92.3 um), beside the core grid's stacks, which still had eight
rows::

    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (55.9, 25.1) (58.1, 27.4) um: 100% of what detailed routing can fill; 0.0% of the die is above 100%.
    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.

With every stack at four rows (commit 10cf5a1) the same netlist ended the
first route with one track over near the program store, and the repair's
incremental route with none, with the tightest area at 99%:

========================================== ======== ======== ============== ==========
Run (fixed RTL)                            Overflow After    Tightest area  SS setup
                                           (tracks) repair                  at GR (ps)
========================================== ======== ======== ============== ==========
Memory stacks of four rows (7fd1f0c)       3        2        100%           +63.1
Every stack of four rows (10cf5a1)         1        0        99%            +58.1
========================================== ======== ======== ============== ==========

Fix
---

``flow/settings_x4.tcl`` takes a 5.4 um channel above the north memories, four
cut rows in every stack from M5 to M8 (``stack_rows``) and a 15% reserve on
M6. The two-lane slice keeps its settings, and its layout is unchanged. The
static drop that the shorter stacks leave is read at sign-off.

The record run of the four-lane slice at 10cf5a1 (``make signoff
TOP=shader_slice_x4 SIGNOFF_ARGS=--record``, from an empty build folder)
rebuilt this layout and ended global routing with none over after the
repair, detailed routing with 0 violations, and sign-off with ``SIGNOFF PASS
shader_slice_x4: 28 passed``. Setup at SS went from +42.6 ps in the record run
at cb85ce5 to +78.9 ps, and the drop from 1.66% and 2.50% to 1.86% and 2.69%
of VDD and VSS, the cost of the shorter stacks.


Spare cells in both bases
=========================

Release 2.1 puts spare cells into both base layouts, so that a late change
can be made in metal, and clears the two-lane global route at its staging
memory. This record gives the islands as built, the two-lane floorplan trials
and the bases before and after. The after figures come from the release 2.1
run at commit 84c4145. The placed cells fell at two lanes although the spares
came in, because the repair after the tree needed fewer hold buffers (2,157
against 3,236) once the port captures were fed one level up and padded with
265 delay cells.

Islands
-------

``flow/spares.tcl`` runs in the placement stage, after the first global
placement and before scan stitching. It places islands of 19 RVT cells (two
INVx2, two INVx4, BUFx2, BUFx4, two NAND2x1, two NOR2x1, AOI22x1, OAI22x1,
AO22x1, XOR2x1, HB1xp67, HB4xp67, SDFHx1, TIEHIx1 and TIELOx1) side by side in
the free row stretch nearest each target: the points of a 6 x 4 grid over the
core (7 x 4 at four lanes), the middle of the ring node's cells and the middle
of each lane's. The cells stay locked through the timing-driven placement and
are legalized with the rest; gates and ties are dont_touch. Each island's
flip-flop is clocked from its domain's port before the tree is built (the ring
node's island on ``ring_clk``), its data tied low and its scan enable on
``scan_en``, and the stitcher takes it into a chain of its clock by location.

============================== ============== ==============
Islands                        Two lanes      Four lanes
============================== ============== ==============
Grid                           6 x 4          7 x 4
Islands (grid, ring, lanes)    27 (24, 1, 2)  33 (28, 1, 4)
Spare cells                    513            627
Spare share, final layout      1.03%          0.93%
Farthest logic cell, final     19.6 um        27.9 um
Spare flip-flops in chains     26 + 1         32 + 1
============================== ============== ==============

The share and reach are the floorplan check's (``make check-floorplan`` on
the final DEF), which needs 0.8% to 1.5% of the standard cells, no logic cell
farther than 30 um from a complete island and an island within 10 um of the
middle of the ring node and of each lane. Its self-test takes the spares out
of the flow's placed DEF (and the spare flip-flops out of the chain report)
and sees exactly the two spare checks fail.

Two-lane global route
---------------------

Release 2.0's two-lane layout ended its first global route 118 tracks over
the reserve at the staging memory, where the texture request wires ran over
the memory and through the core margin, as at four lanes before its fix.
Every trial below ran from synthesis to global routing with the spares in,
and was judged at global routing.

=============================================== ======== =========================
Trial (two lanes)                               Overflow Note
=============================================== ======== =========================
Channel 5.4 um only                             51       14 after the repair
Channel 5.4, stacks of 4 rows, M6 reserve 15%   22       16 on M6 over the scalar
                                                         unit, 5 on M2
Same, M6 reserve 10%                            2
Same, M6 10% and M2 20%                         0        off-track M8 straps
Channel 6.48 um, M6 10%, M2 20%                 1        off-track M8 straps
Channel 7.56 um, same reserves                  1        off-track M8 straps
Channel 8.64 um, same reserves                  0        off-track M8 straps
Channel 10.8 um, same reserves                  1        kept
Channel 10.8 um, M6 reserve 5%                  1        no change in capacity
Channel 10.8 um, captures one level up          3        the release run
=============================================== ======== =========================

The grid generator fills a channel above the north memories that holds no
M8 strap of each net with straps of its own, over the memories' width and off
the 10.8 um mesh tracks. The views check caught them (128 of 832 straps off
their tracks at 5.4 um, 64 of 768 at 8.64 um), since the array's M8 mesh runs
over every copy on those tracks and would short them. The VSS straps run at
6.0 um plus multiples of 10.8 um, the last at 114.0 um, so only a channel of
one mesh pitch holds one of each. With it the first global route ends one
track over the reserve on one M6 gcell edge over the scalar unit (capacity 7,
8 used). After the port captures moved one level up the tree (Clock tree
below), the release run's first global route ended three tracks over on two
edges at the same place, x = 88.4 um (M6 capacity 7 with 9 used, M4 18 with
19 used), which detailed routing takes within the layers' real capacity (0
violations). The target of no track over the reserve is therefore missed at
two lanes by three tracks.

Clock tree
----------

With the spares and the channel, the input captures, fed two levels up the
tree as in release 2.0, led the earliest balanced sink by 27.8 ps, and the
clock tree check read 96.1 ps of skew over all sinks against 80. Fed one
level up, with RVT delay cells for their hold, as at four lanes, a trial from
placement read 70.6 ps (advance -16.2 ps).

Before and after
----------------

============================ ============ ============ ============ ============
Figure                       Two lanes    Two lanes    Four lanes   Four lanes
                             2.0          2.1          2.0          2.1
============================ ============ ============ ============ ============
Placed cells (sign-off)      49,804       49,582       65,592       67,117
Utilization, final           52.4%        52.4%        58.7%        59.4%
Setup at SS (sign-off)       +63.6 ps     +74.1 ps     +78.9 ps     +82.8 ps
Hold at FF (sign-off)        +10.3 ps     +10.0 ps     +9.8 ps      +10.0 ps
First global route overflow  118          3            1            3
Clock skew, all sinks        79.0 ps      70.6 ps      52.2 ps      46.2 ps
Static drop, VDD and VSS     2.10, 2.63%  2.37, 2.84%  1.86, 2.69%  1.86, 2.69%
============================ ============ ============ ============ ============

Not checked
-----------

- The spare cells are not exercised by any test beyond the scan shift of
  their flip-flops; their ties and placement are checked by the floorplan
  check only.

First whole layout run
======================

The slice at two lanes (57,942 synthesized cells) was taken from a clean
build folder through every stage with ``make flow THREADS=8``, and the
placement, routing, grid, macro, timing, electrical and clock checks of the
sign-off command were then run on its final DEF::

  signoff run signoff/shader_slice.toml --only slack,electrical,clocks,placement,routing,macros,grid --out build/signoff_partial -j 8

Stages
------

The flow took 4 min 28 s on 8 threads. Setup is at SS, hold at SS and FF, in
ps. The clock tree and global route figures rest on estimated parasitics,
the later ones on extracted parasitics.

============ ======== ============= ============= ============= ========================================
Stage        Time     Setup WNS     Hold WNS SS   Hold WNS FF   Notes
============ ======== ============= ============= ============= ========================================
synth        19 s                                               57,942 cells
floorplan    3 s                                                core 182.25 x 121.50 um
place        23 s     +36                                       ideal clock
cts          60 s     +25           +30           +15           3,271 hold buffers, SLVT 6.7%
grt          24 s     +22           +36           +15           no overflow
route        20 s                                               0 violations, 449,760 um of wire
eco          8 s      +28           +27           +9            nothing to repair
final        11 s     +27           +27           +9            66,047 cells, 9,744 um2, SLVT 6.6%
gds, views   1.5 min                                            memories kept as empty cells
============ ======== ============= ============= ============= ========================================

TNS was 0 at every stage. Global routing left 234 tracks over the adjusted
capacity (25% held back on M2 to M7), all of them with free tracks, and the
tightest place was the north edge between the texture request pins and the
staging memory, at 104% of what detailed routing can fill. Detailed routing
closed it without a violation.

Clock tree
----------

The tree builder reported 219.6 to 231.5 ps of latency at SS before routing.
On the extracted final layout the project's clock tree script measured the
following, the memories' clock pins included.

=================== ========= ======= =========================================================
Figure              Measured  Limit   Pin
=================== ========= ======= =========================================================
Insertion delay     260.3 ps  350 ps  ``g_lane[0].u_lane.g_bank[2].u_bank.u_macro/wclk``
Skew                47.9 ps   80 ps   earliest ``g_lane[0].u_lane.u_collector.collect_destination[3]``
=================== ========= ======= =========================================================

The memories are the latest sinks, about 30 ps after the registers, because
each memory's buffer drives two 25 fF clock pins. Given a skew limit of 20 ps
on the command line (``make clock_tree CLOCK_SKEW_LIMIT=20``), the script
reported FAIL and make stopped with an error, as it must.

Sign-off
--------

Six of the seven checks passed::

  PASS  placement    4 of 4 items passed, 40 s
  PASS  grid         7 of 7 items passed, 79 s
  PASS  macros       15 of 15 items passed, 452 s
  PASS  electrical   13 of 13 items passed, 476 s
  FAIL  slack        33 of 36 items passed, 477 s
          fail setup/shift/SS: -4.2396 ns (at least 0), scan_en to u_ring_node.in_data[1]$_DFF_P_/SE; 145 of 39722 endpoints miss, by 609.4 ns in all
  PASS  routing      6 of 6 items passed, 615 s
  PASS  clocks       16 of 16 items passed, 1275 s

================= ======== ========= =========
Mode and corner   Setup    Hold      Flow
================= ======== ========= =========
func, SS          +38.4    +30.2     +26.8 / +27.0
func, TT          +246.6   +22.1
func, FF          +297.4   +11.5     +288.2 / +8.6
shift, SS         -4239.6  +30.2
================= ======== ========= =========

Sign-off read the clock at 211 ps mean latency, 20.7 ps of register skew and
11.9 ps of port skew. Its hold at FF came out 3 ps better than the flow's.

The shift-mode misses were not a layout fault. The crossing bounds between
clk and ring_clk were written from clock to clock, so they also covered the
path from the scan_en port, which carries a 5 ns input delay in shift mode,
to the ring node's scan enables. No layout could meet 1.25 ns there. The
constraints now start those bounds at the registers of each domain.

Second run
----------

With the bounds changed and two small RTL changes, the whole flow ran again
in 5 min 17 s. Timing repair then took SLVT to 14.4% of the cells, most of
them in the texture unit, the exporter and the attribute loader, whose port
paths are the shortest. ``--only slack`` passed all 36 items.

================= ======== ========= ===============
Mode and corner   Setup    Hold      Flow
================= ======== ========= ===============
func, SS          +44.4    +33.6     +29.2 / +28.3
func, FF          +303.3   +11.8     +256.2 / +9.4
shift, SS         +849.7   +33.6
================= ======== ========= ===============

The clock tree script measured 257.4 ps of insertion delay and 41.5 ps of
skew on this run. The mean insertion delay of the registers behind each port
group was 223.2 ps (north texture), 225.7 ps (west attributes), 220.4 ps
(east export) and 82.6 ps (ring, on ring_clk).

Not run
-------

The function, logic, power, ir, antenna, drc, lvs and the remaining timing
checks were not part of this run. The IR feed points were written into the
sign-off configuration from this run's DEF, but the drop was not computed.

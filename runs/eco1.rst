ECO 1: one register a ring stage
================================

ECO 1 removes the ring node's input register in metal, on the routed base
database of each level, so that a flit spends one ring cycle in a slice
instead of two. The bases are those of release 2.1, with spare cells. The
figures below come from the release 2.1 run (``runs/release_2_1.rst``) at
commit 3e4255c unless a line names another run; the first release run,
at 84c4145, is described where its ECO differed.

Change
------

``eco/eco1/ring_node.patch`` drops the ``in_*`` register of ``ring_node``:
the write strobe, address, data and next hop are decoded from ``ring_in_*``,
and ``ring_out_*`` stays registered. ``eco/eco1/shader_slice_tb.patch`` makes
the bench's ring expectations exact for the new node: every flit must leave
exactly one ring cycle after it entered (``FIGURE ring_stage_cycles``, a goal
of exactly 1 in both ECO configurations), a ring reset drops exactly the flits
that enter while the stage is reset, and a write enters in the first ring
cycle after every ring reset and after the mid-traffic core reset. On the base
RTL the patched bench reads ``ring_stage_cycles 2`` and fails.

make applies both patches to a copy (``build/eco1/src``) and synthesizes it
as the ECO's ``files.synth``. Synthesis takes the base's choices of operator
forms (``SYNTH_LIKE``, the base's ``synth_choices.txt``): all 68 operators at
two lanes and 113 at four were built as in the base. A first synthesis of the
patched copy without them built the datapaths in other forms, and the
sign-off equivalence of the ECO's layout against it had not ended after
31 minutes, when it was stopped; with the base's choices it passed in 77 s
at two lanes and 100 s at four.

Layout edit
-----------

``eco/eco1/edit.tcl`` opens the base's final database. The kit's flip-flops
have only an inverting output and synthesis keeps register polarity, so every
functional load of an ``in_*`` flop's ``QN`` moves to the output of an
inverting spare whose input is the flop's data side. An inverter takes the
data on ``A``; NAND2, NOR2, AOI22 and OAI22 invert with all their inputs
joined. The data side is the flop's data net, unless a hold delay cell drives
that net: the port captures of the ring inputs are padded with delay cells
(``porthold*``, HB1xp67 and HB2xp67), whose outputs are too weak for the wire
out to a spare, so the spare then takes the delay cell's input net, which the
ring node's AND2x2 drives, and the delay cell goes on feeding the flop alone.
That applies to 17 of the 48 flops at two lanes (the other 31 data nets are
driven by hold buffers, BUFx2) and to 47 at four (one is driven by a BUFx2).
The spare is the free one nearest to both the data side's driver and the
loads. The 48 flops stay in place and in scan chain 7: the next flop's scan
input stays on their ``QN``.

The spares taken, by island (grid column and row, or the ring node's island)
and kind:

============================== ================================ ================================
Island                         Two lanes                        Four lanes
============================== ================================ ================================
Ring node (west edge)          10                               10
Column 0, rows 1, 2, 3         5, 10, 10                        2, 10, 10
Column 1, rows 2, 3            5, 8                             5, 10
Column 2, row 3                --                               1
Kind                           24 INV, 10 NAND2, 8 NOR2,        23 INV, 9 NAND2, 8 NOR2,
                               3 AOI22, 3 OAI22                 4 AOI22, 4 OAI22
============================== ================================ ================================

The edit log gives each spare's Manhattan distance to the data side's driver
plus that to the loads: at most 108.6 um at two lanes and 117.6 um at four
(``spare_11_2_INVx4``, column 2, row 3), so the farthest spares stand about
55 to 60 um from the ring node's cells, well inside the 5 ns ring period.

The changed nets are the 48 data side nets, the 48 flop outputs, the 48 new
bypass nets and the ties of the islands whose spares were taken: 154 nets at
two lanes and 155 at four.
``eco/eco1/route.tcl`` reads the edited DEF in a session of its own, turns
every other routed net into special wiring, routes the changed nets on M2 to
M4 in global routing and M1 to M4 in detailed routing, and
``eco/eco1/splice.py`` writes their routes into the edited DEF, which is the
ECO's final layout. Detailed routing ended with 0 violations at both levels.
No spare delay cell was needed: the new paths from the ring inputs keep a
hold at FF of at least 14 ps in the layout's timing (Ring paths, below).

First release run (84c4145). The spare was then chosen by its distance to the
flop and to its loads, and every spare's inputs joined the flop's data net.
At four lanes that hung a 58 um wire (``spare_11_2_INVx4``, column 2, row 3)
and a 43 um wire (the four joined inputs of ``spare_07_11_OAI22x1``) on the
data nets of ``in_data[30]`` and ``in_data[31]``, which port-hold delay cells
drive, and sign-off's electrical check found 9 pins over the 320 ps slew
limit at SS, up to 333.7 ps; the ECO's own final report had 15 slew
violations at SS. The data side rule above takes the spare's wire off the
delay cells at both levels (the spares come from the same islands and are of
the same kinds as before, and the longest bypass wires now hang on AND2x2
outputs), and ``eco/eco1/final.tcl`` now fails
on any slew, capacitance or fanout violation in its extracted timing, as it
did on that first four-lane layout.

Masks
-----

Three attempts were made to keep M5 and above exactly:

1. Every changed net routed anew below M5 (two lanes at the 5.4 um channel,
   four lanes): the changed nets lost their base wiring on M5 and above, a
   3.6 um M5 jog with two V4 vias on one net at two lanes and 58 wires and
   vias on M5 to M7 of seven nets at four lanes.
2. The base wiring of every changed net on M5 and above kept (``upper.py``),
   with one V4 via of each connected piece made a pin of the net in the
   routing session, so that the new wiring reaches it. The frozen check held
   M5 to M9 and V4 to V8 at both levels (16 of 16 items), but on the two-lane
   layout with the 10.8 um channel extraction found two nets touching: the
   new M4 wiring of one changed net ran over the unanchored V4 pad of
   another's kept wiring.
3. Every V4 via of the kept wiring made a pin of its net. Extraction is clean
   and the frozen check holds M5 to M9 and V4 to V8.

The ECO therefore changes M1 to M4 and V1 to V3 only. Where kept wiring
served a load that moved to a bypass, it stays on its net as a stub or closes
a loop, which the layout's wiring check lists. In the release run three
changed nets kept 9 wires and vias on M5 and above at two lanes (6 V4 pins,
10 dead ends and loops in ``check_wiring``, on 5 nets), and nine nets kept 64
at four lanes (20 V4 pins, 19 dead ends and loops, on 4 nets). In the first
release run, before the data-side rule, the figures were 3 nets, 9 wires and
vias, 6 pins and 11 dead ends and loops at two lanes, and 7 nets, 58, 16 and
38 at four.

=============================== ==================== ====================
Frozen check (sign-off)         Two lanes            Four lanes
=============================== ==================== ====================
Items passed                    16 of 16             16 of 16
Cells added, removed, moved     0, 0, 0              0, 0, 0
Cells resized                   0                    0
Nets rerouted                   154                  155
Layers held                     M5 to M9, V4 to V8   M5 to M9, V4 to V8
=============================== ==================== ====================

Ring paths
----------

``make eco1-ring-timing`` (at ca89b56, on the second release run's build)
reports the worst ring paths of the base and the ECO from their extracted
layouts, in the layout's own constraints (whose port
hold is 8 ps tighter than sign-off's), with a line for the paths through the
ECO's bypass nets:

================================= ========= ========= ========= =========
Worst ring path, ps               Two lanes           Four lanes
--------------------------------- ------------------- -------------------
\                                 Base      ECO 1     Base      ECO 1
================================= ========= ========= ========= =========
From ring_in_*, setup SS          2163.0    1769.5    2171.6    1794.0
From ring_in_*, hold FF           14.1      18.1      9.1       14.3
Through the bypasses, setup SS    --        1769.5    --        1794.0
Through the bypasses, hold FF     --        18.1      --        16.2
To ring_out_*, setup SS           2126.9    2126.4    2124.4    2123.9
To ring_out_*, hold FF            44.6      44.6      44.0      44.1
ring_clk to ring_clk, hold FF     14.1      13.2      9.1       12.7
================================= ========= ========= ========= =========

The decode costs the paths from the ring inputs about 390 ps of the 2.35 ns
that the input budget and uncertainty leave. The worst hold from the ring
inputs is still the input flops' own capture through their port-hold delay
cells, a little later than in the base because the delay cell's input net
now also carries a spare's wire. The paths through the bypasses leave the
delay cell out where the spare takes the net ahead of it, which costs them
15 to 30 ps at FF (an HB1xp67 gives about 15 ps, an HB2xp67 about 28 in
these reports); they keep 18.1 and 16.2 ps. In the first release run the
ECO's rows read 1649.7 and 1649.6 ps of setup and 26.5 and 28.5 ps of hold
from the ring inputs, and 13.0 and 13.1 ps from ring_clk to ring_clk.

Equivalence and the 48 flip-flops
---------------------------------

The 48 input flops have no counterpart in the patched RTL or its synthesis,
and in functional mode nothing reads them: their outputs reach only the scan
inputs of the next flops, which ``scan_en`` low cuts off. Sign-off's
equivalence check compares the ECO's final netlist with the patched
synthesis in functional mode (``scan_en`` held at 0). It passed (6 of 6
items, in 606 s of the second release run at two lanes and 490 s at four).
At both levels its ``points.txt`` lists six
of the 48 flops (``in_ack`` and ``in_hop[0]`` to ``in_hop[4]``) as only in the
final netlist, so they are not compared; the other 42 (``in_valid``,
``in_addr`` and ``in_data``) appear nowhere in it, and the run does not say
how it set them aside. Every register and output that both netlists hold is
proved. Its rtl check compares the final netlist with
the patched RTL in the same way, and there 532 of 40,801 compare points at
two lanes rest on 20,000 random cycles (105 of 40,381 for the base). The project's ``make equiv ECO=eco1
EQUIV_NETLIST=...`` proves the ECO's final netlist equal to the patched RTL
with registers free (not paired one to one) and ``scan_en`` held at 0: every
output and memory pin is proved, and the 48 flops, which reach neither, are
left without a claim. It ended EQUIVALENT at both levels on the second
release run's build at 3e4255c (25 s and 36 s), and before that on the dev
layouts (77 s and 129 s). Scan itself is checked by the scan shift simulation of the
hand-off netlist, which is the ECO's, with the 48 flops in chain 7.

Resets and load time
--------------------

``make eco-reset-sim ECO=eco1`` runs the patched bench's reset tests (ring
reset alone and core reset alone in mid-traffic, each with a write in the
first ring cycle after it ends) on the patched RTL and on the ECO's final
netlist, and its self-test fails on a netlist with ``ring_in_valid`` inverted
at its loads. In the release run both tests passed on the RTL and on the
final netlist at both levels (4 of 4 each), and the self-test failed as it
must. The project's ring load simulation
(``make ring-load``) loads 256 words into each of 32 slices with one write a
slice outstanding and a master of one register: 8,479 ring cycles with the
ECO node, 256 x 33 plus 31 of fill, against 16,671 with the base node.

Not checked
-----------

- The ECO's own DRC and LVS are sign-off's (sampled windows for DRC), as for
  the bases.
- The kept upper wiring's stubs and loops are not removed; they add a little
  wire and capacitance to three nets at two lanes and seven at four, which
  the ECO's extraction and timing include.

attr_ready latency sweep
========================

The specification's table of ``rst_n`` rising to ``attr_ready`` high, as
released in 4.2, came from ``make reset-latency`` at 68f5dc1. That sweep ran
``ring_clk`` 0.6% slow from one start phase, placed a write only before the
fall of ``rst_n`` (in the same ring cycle or up to three before), and counted
to the first ``clk`` edge that samples ``attr_ready`` high. The
specification's other reset figures (``make reset-figures``) count to the edge
that drives an output, one earlier. Two cases were therefore wrong in the
table:

- A ring master cannot see ``rst_n``, and the slice still accepts a write at
  the first ``ring_clk`` edges after the fall, until the quiesce request
  reaches the ring side. Such a write holds the configuration side's reset
  back by a whole transfer. None was in the sweep.
- Counted to the driving edge, the low ends are one less than the table's
  12, 16 and 40.

Sweep
-----

Commit 6658f05 changes the bench (``tests/resets/attr_ready_latency_tb.sv``)
and its script. Each ring ratio, 2, 4 and 16 ``clk`` periods, runs at five
clock setups: ``ring_clk`` edges at 0.05, 0.56 and 0.95 ``clk`` periods after
``clk`` edges at the exact ratio, and ``ring_clk`` 0.6% slow and 0.6% fast
(fast left out at 2, where ``clk`` must stay at least twice as fast), whose
phase moves. There are 19 reset widths from 1 to 300 cycles, with ``rst_n``
falling at every third of a ``clk`` period across a ring cycle. Each width
runs three families:

- the ring idle;
- a write accepted up to five ring cycles before the fall;
- a flit sent for each of the first to sixth ``ring_clk`` edges after the
  fall, which the slice takes or forwards.

Each figure counts ``clk`` edges from the rise to the edge that drives
``attr_ready`` high, and is filed by when its write was actually accepted
(the ``ring_clk`` edge that sets ``ring_out_ack``). A forwarded flit counts
as no write. The script fails if, at some reset, none of the six flits sent
after the fall was forwarded, since the sweep would then have stopped short
of the last edge that accepts. A log made up with such a reset made it fail.
The power-up runs are unchanged, except that they count to the driving edge
too.

``make reset-latency TOP=...`` ran at 6658f05 on the RTL of f21eb97 for the
four tops (the grade at 1.00 ns, the others at 1.25 ns), 500 power-up seeds,
8 jobs. Every run ended with 0 failures.

Results
-------

Ranges over the four tops and five clock setups, ``clk`` edges:

====== ============ =============== ==============
Ratio  No write     Write accepted  Write accepted
       accepted     before the fall after the fall
====== ============ =============== ==============
2      11 to 19     11 to 28        11 to 34
4      14 to 30     14 to 41        14 to 50
16     38 to 102    38 to 148       38 to 182
====== ============ =============== ==============

- At the exact ratios the three phases gave equal ranges at every top: 11 to
  19, 27 and 33 at 2; 15 to 29, 39 and 49 at 4; 39 to 101, 147 and 181 at
  16. The slow ring gave the highs (one more each, and 28 before the fall at
  the compact at 2), and the fast ring the lows at 4 and 16 (14 and 38).
- Writes were accepted at up to the fourth ``ring_clk`` edge after the fall at
  2, and the third at 4 and 16; at 16 the slice accepted again from the sixth
  edge, after the configuration side's reset. At the grade and the compact,
  built from ECO 1's copy whose ring inputs bypass their flip-flops, a flit
  is taken one ring edge sooner after it is sent, so some flits sent for the
  first edge after the fall were accepted at the last edge before it, and
  they count there.
- The high end in each column came from a one-cycle reset, with the write
  accepted at the last edge that accepts it: 29, 32, 33, 34 at the first to
  fourth edge at 2; 44, 49, 50 at 4; 164, 180, 182 at 16.
- A reset long enough for the configuration side to be in reset when ``rst_n``
  rises gave 11 to 13, 14 to 19 and 38 to 55, by where ``rst_n`` rises in the
  ring cycle; at 16 that took 48 cycles with no write, 100 with a write before
  the fall and 150 with one after it, of the widths run (a 300-cycle reset
  gave up to 55).
- Power-up: ``attr_ready`` rose with ``ring_clk`` stopped in 183 of 500 states
  at two lanes and 176 of 500 at the four-lane tops; in the others it rose at
  4 to 28, 4 to 36 and 4 to 133 ``clk`` edges after the first ``ring_clk``
  edge.

Bounds
------

Counting the handshake's edges (not a proof), with the rise of ``rst_n`` at
time 0, ``T`` the ``clk`` period and ``R`` the ``ring_clk`` period, and each
crossing taking at most one period of the receiving clock to its first
sampling edge:

- For a one-cycle reset the core raises the quiesce request at the third
  ``clk`` edge after the fall, at most 2T after the rise.
- The ring side sees it within 2R and accepts no write after that.
- A write in flight takes 3T to be acknowledged, 3R for the request to fall,
  3T for the acknowledge to fall and 3R for the quiet answer.
- The configuration side enters and leaves reset in 4T, the ring side drops
  the quiet answer in 3R, and the core is back in RUN with ``attr_ready``
  driven high in 4T.

This gives at most 6R + 10T with no write, 9R + 14T with a write accepted
before the fall and 11R + 16T with one accepted after it, and more than 2R +
5T in every case. The measured highs lie 3 to 10 edges inside them (22, 32,
38 at 2; 34, 50, 60 at 4; 106, 158, 192 at 16), and the lows at the exact
ratios, 11, 15 and 39, against more than 9, 13 and 37. The bench runs in zero-delay simulation, in
which a synchronizer takes a change at the first edge after it however close;
in silicon a crossing whose edges fall close together can take one edge of
its receiving clock more, which the bounds allow for (up to the flip-flops'
own delays) and the measured table does not.

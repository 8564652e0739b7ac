First synthesis and the lane count
==================================

The specification sets ``LANES`` from the cell count of the first synthesis
of the whole slice: four or two lanes, whichever count is nearer 50,000. Both
were synthesized from the same RTL with ``make synth`` and ``make synth
LANES=2 FLOW_DIR=build/flow_lanes2``, at SS with LVT and RVT cells and every
register kept.

===================================== ============= ============= ========================
RTL                                   Four lanes    Two lanes     Nearer 50,000
===================================== ============= ============= ========================
First synthesis, units still growing  75,569        60,077        two lanes
Completed units (commit 8c4e8ca)      68,788        58,258        two lanes
===================================== ============= ============= ========================

The largest units at four lanes, from the second count, were the lanes
(27,866, of which 14,860 in the multiply-add stages and 11,115 in the
collectors), the texture unit (12,060), the scalar unit (7,528) and the
scheduler (6,107). The plan had estimated about 52,000 cells. The collectors,
the texture unit and the attribute loader hold slot registers, per-bank write
queues and quad-slot records that the estimate left out, and the registers
came to about 14,900 against the planned 8,600. The estimate table in the
specification was corrected.

Decision
--------

``LANES`` was set to 2 (commit 7bb4b9d). At two lanes a vector instruction
takes 8 cycles, so the rate per lane is unchanged: the workload run reads
31.75 cycles per quad, 15.9 when scaled to four lanes, against the goal of 16.
The dependent issue distance seen at the ports becomes the slot length, 8
cycles, within the limit of 9.

The RTL still builds at four lanes. With the parameter set to 4 in a scratch
copy of commit bf62236, all twelve bench runs passed, with a dependent issue
distance of 7 cycles, but the workload read 16.72 cycles per quad, over the
goal of 16. At four lanes an EXPORT or FETCH one slot behind another of its
kind finds the queue's single row still occupied and holds the pipe for a few
cycles, which two lanes, with their 8-cycle slots, never do.

Inferred clock gating was tried outside the flow on the four-lane RTL and
brought the count to 53,905, because it replaces about 17,000 enable
multiplexers. It was not adopted: the slice keeps its instantiated gates on
every wave slot and lane, and the tree builder balances many small gated
branches poorly against the 80 ps skew limit. The lane count was decided on
the counts without it.

# 1 GHz grade layout settings
# Read after the four-lane settings, which hold unless set again here.

# Clock tree
# The four-lane tree plan holds at 1 GHz: insertion at most 350 ps at SS,
# planned at 320 ps at the tree stage. On the freeze placement the four-lane
# skew aim of 25 ps gave 331.6 ps at the tree stage, and 32 ps gave 321.6 ps
# with less skew over the balanced sinks (50.3 ps against 54.4). Aims of 40 ps
# or larger cells at the root and trunk cut the insertion to 304 ps but put
# the banks' clock pins 79 ps ahead.
set clock_max_skew 32

# The grade builds its tree as the four-lane slice does, with every gated
# net's leaf buffer in place first: with the gated nets buffered after the
# tree, the loader's gated queue registers came last (55.9 ps of balanced
# skew against 55). Its memory clock buffers are fed from the net one level
# above the nearest register leaf. Fed two levels up, they hung on the trunk
# and the banks' clock pins came 34 to 50 ps before the earliest register
# (84.5 ps of skew).
set memory_clock_levels 1

# Timing repair
# Setup repair may use SLVT cells, up to the 25% of the cells that the
# project allows. Synthesis, the clock tree and the spare islands take none.
set repair_slvt 1

# Stall paths
# Both quad queues load their output registers by a multiplexer at this
# grade, so the stall report fails if a ready port reaches a clock gate.
set stall_ready_gate_free 1

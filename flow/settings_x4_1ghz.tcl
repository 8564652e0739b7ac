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

# The grade's gated nets are buffered after the tree, as in release 3.0: its
# builder drives 53 gates directly, and the gated registers stay within the
# balanced skew.
set gate_leaves_before_tree 0

# Each memory clock buffer is fed from the net one level above its nearest
# register leaf. Fed two levels up, the net there lay on the trunk (level 4
# of the tree), and the banks' clock pins arrived first, 71.5 ps of balanced
# skew against the 55 ps limit.
set memory_clock_levels 1

# Timing repair
# Setup repair may use SLVT cells, up to the 25% of the cells that the
# project allows. Synthesis, the clock tree and the spare islands take none.
set repair_slvt 1

# Stall paths
# Both quad queues load their output registers by a multiplexer at this
# grade, so the stall report fails if a ready port reaches a clock gate.
set stall_ready_gate_free 1

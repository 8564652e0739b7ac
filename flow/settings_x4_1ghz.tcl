# 1 GHz grade layout settings
# Read after the four-lane settings, which hold unless set again here.

# Clock tree
# The four-lane tree plan holds at 1 GHz: insertion at most 350 ps at SS,
# planned at 320 ps at the tree stage.

# Timing repair
# Setup repair may use SLVT cells, up to the 25% of the cells that the
# project allows. Synthesis, the clock tree and the spare islands take none.
set repair_slvt 1

# Stall paths
# Both quad queues load their output registers by a multiplexer at this
# grade, so the stall report fails if a ready port reaches a clock gate.
set stall_ready_gate_free 1

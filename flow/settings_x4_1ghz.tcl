# 1 GHz grade layout settings
# Read after the four-lane settings, which hold unless set again here.

# Clock tree
# The four-lane tree plan holds at 1 GHz: insertion at most 350 ps at SS,
# planned at 320 ps at the tree stage.

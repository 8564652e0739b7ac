# Two-lane layout settings
# Read after the common settings, which hold unless set again here.

# Clock tree
# The compact takes a two-lane copy's place, so the two-lane port groups must
# sit within 10 ps at SS and 6 ps at FF of the compact's mean insertion
# delays. With no delay at the root the two-lane groups arrive 21 to 28 ps
# before the compact's at SS (11 to 16 ps at FF), so an RVT BUFx2 beside the
# root buffer takes the whole tree later by about 20 ps at SS. The insertion
# delay stays within the 350 ps target.
set clock_root_delay {BUFx2_ASAP7_75t_R}

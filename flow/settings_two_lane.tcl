# Two-lane layout settings
# Read after the common settings, which hold unless set again here.

# Clock tree
# The compact takes a two-lane copy's place, so the two-lane port groups must
# sit within 10 ps at SS and 6 ps at FF of the compact's mean insertion
# delays. The two-lane tree has no delay at the root: with an RVT BUFx2 there
# its insertion delay was 353.7 ps, over the 350 ps target, and its groups
# arrived 40 to 46 ps after the compact's at SS. The compact carries the
# delay cell instead (see its settings).
set clock_root_delay {}

# Four-lane slice layout settings

# Floorplan
# The outline was fixed at the derivative's RTL freeze, from the synthesized
# cells at 54% utilization of a 3:2 core, and no longer follows the netlist.
set die_width  196.29
set die_height 132.3

# North memories
# The four-lane mesh has a strap of each net every 7.2 um, and a channel of 20
# rows (5.4 um) holds one of each.
set north_macro_channel 5.4

# Spare cells
# A seventh grid column keeps the share at about 1% of the larger netlist.
set spare_columns 7

# Power grid
# Four lanes at full rate draw more current over much the same area. With the
# two-lane mesh, an estimate on the placed design put the ground drop at about
# 1.4 times the two-lane slice's, above the 3% limit. A strap of each net
# every 7.2 um fills M8 and M9, and every sixth one still takes a bump at the
# 43.2 um pitch.
set mesh_pitch   7.2

# Clock tree
# The 80 ps over every sink is split between 55 ps over the balanced sinks and
# memory pins and 20 ps of lead for the early input captures.
set clock_balanced_skew_limit   55
set clock_capture_advance_limit 20

# Every gated net gets its leaf buffer before the tree is built, as in the
# compact. Added after the tree, that buffer left the registers of the 170
# gates that the builder drove directly one buffer late: all 3,196 sinks over
# 345 ps hung on such a buffer, and the insertion delay was 364.9 ps.
set gate_leaves_before_tree 1

# Global routing
# Four lanes need no lower reserve on M2, and M6 keeps 15%.
set route_layer_adjustments {M6 0.15}

# Four-lane slice layout settings

# Floorplan
# The outline was fixed at the derivative's RTL freeze, from the synthesized
# cells at 54% utilization of a 3:2 core, and no longer follows the netlist.
set die_width  196.29
set die_height 132.3

# North memories
# The texture request wires run from the request queue, east of the staging
# memory, to pins over it and west of it. With the memory at the core edge
# they passed through the 2.16 um margin and over the memory on M6, where
# global routing overflowed by 85 tracks. A channel of 20 rows above the
# staging memory and the program store carries them.
set north_macro_channel 5.4

# Power grid
# Four lanes at full rate draw more current over much the same area. With the
# two-lane mesh, an estimate on the placed design put the ground drop at about
# 1.4 times the two-lane slice's, above the 3% limit. A strap of each net
# every 7.2 um fills M8 and M9, and every sixth one still takes a bump at the
# 43.2 um pitch.
set mesh_pitch   7.2

# The stacks from the M5 straps up to the denser mesh take M6 tracks with
# their landings. Over the banks M6 is the only horizontal signal layer, and
# eight-row stacks took a third of it there, and the scheduler and scalar unit
# ran over beside the core straps. Stacks of four rows leave M6 its tracks and
# still carry the current with little drop.
set stack_rows 4

# Clock tree
# The 80 ps over every sink is split between 55 ps over the balanced sinks and
# memory pins and 20 ps of lead for the early input captures.
set clock_balanced_skew_limit   55
set clock_capture_advance_limit 20

# Port registers
# Late input captures get a leaf buffer fed one level up, beside their own
# leaf, so that they arrive with the balanced sinks. Fed two levels up, as in
# the two-lane slice, they led the earliest balanced sink by 29 ps at the tree
# stage. The port hold that they lose is padded with RVT delay cells in front
# of the captures (15 to 38 ps each at FF), which give about twice the delay
# of a BUFx2 for their area.
set port_clock_levels 1
set port_hold_cells   {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Global routing
# M6 carries no cell pins, so it keeps a smaller reserve for detailed routing
# than the layers with pin access.
set route_layer_adjustments {M6 0.15}

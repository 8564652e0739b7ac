# Compact layout settings: the four-lane slice in the two-lane outline
# Read after the four-lane settings, which hold unless set again here.

# Floorplan
# The two-lane slice's outline, core margin and pins, so that the compact
# takes a two-lane copy's place in the shader array. The frozen four-lane
# netlist fills about 60% of that core at the floorplan, against the 54% by
# which the slice's outline was fixed: the compact's start is its own choice,
# for area.
set die_width  186.57
set die_height 125.82

# Power grid and north channel
# The two-lane mesh, a strap of each net every 10.8 um on the two-lane tracks,
# so that the array's M8 and M9 mesh needs no change at a two-lane slot, and
# the two-lane channel of one mesh pitch above the north memories, which holds
# an M8 strap of each net and carries the texture request wires.
set mesh_pitch          10.8
set north_macro_channel 10.8

# Placement
# The texture request bus leaves the east half of the request queue for pins
# on the west half of the north edge. Its port buffers stayed beside their
# registers, so the port nets ran along the top rows and the first global
# route ended over the reserve there. Every output port buffer is taken to its
# pin.
set place_buffers_at_pins {*}

# Power grid stacks
# On the first global route of the compact, the M6 edges over the reserve lay
# on the four-row stacks from the M5 straps to the M8 mesh, in the scalar unit
# and beside the staging memory's pins. Two-row stacks leave M6 those tracks.
set stack_rows 2

# Clock tree
# Every gated net gets its leaf buffer before the tree is built. Added after
# the tree, that buffer made the registers of the 164 gates that the builder
# drives directly 22 ps late, which gave 57.7 ps of balanced skew and put the
# north group, with 157 such registers, 18 ps above the west one at SS. With
# the buffers in place first, the balanced skew is 28.6 ps and the three
# groups lie within 9 ps of each other.
set gate_leaves_before_tree 1

# The port groups must meet the two-lane slot's mean insertion delays within
# 10 ps at SS and 6 ps at FF. With no delay at the root the compact's groups
# arrived 11.6 to 17.8 ps before the two-lane ones at SS and 5.7 to 8.9 ps at
# FF, and an RVT BUFx2 beside the root buffer took them 27 ps later at SS and
# 13 ps at FF, past the windows on the other side. An LVT BUFx6f, the fastest
# single buffer, takes the tree later by about 18 ps at SS and 9 ps at FF.
set clock_root_delay {BUFx6f_ASAP7_75t_L}

# The input captures' leaf buffers are RVT, as the other leaves of the tree
# are. In LVT the west captures arrived 7 ps before the registers' mean at SS
# and with it at FF, and the west group, which is all captures, read 9.3 ps
# under the two-lane slot's mean at SS.
set port_clock_buffers {8 BUFx4_ASAP7_75t_R 16 BUFx6f_ASAP7_75t_R 32 BUFx8_ASAP7_75t_R 64 BUFx12_ASAP7_75t_R}

# Power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M5 straps every 5.4 um keep each M2 rail run under 2.7 um to the next strap
# of its net. M8 and M9 are thin (0.4 ohm a square), so their mesh is dense,
# with a strap of each net every 10.8 um (7.2 um on the four-lane slice), and
# M9 carries the pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.92 -spacing 1.68 -pitch $mesh_pitch -offset 3.84
add_pdn_stripe -grid core -layer M9 -width 1.92 -spacing 1.68 -pitch $mesh_pitch -offset 3.84
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the cuts of the upper vias
# The default via arrays put V6 and V7 cuts 34 nm apart and V8 cuts too close
# for the rule deck, so the cut pitch is set for those layers. The stack from
# M5 to M8 has at most 8 rows (stack_rows), because its M6 landing may be at
# most 640 nm tall and V7 needs the same rows as V6 to keep its M7 enclosure.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memory grid
# The memories have their supply pins on M4 across their whole width, so M5
# straps every 1.2 um over each one pick them up and join the mesh above. The
# last pair stays 0.4 um inside the edge, clear of the M4 wires to the pins.
# The grid's halo stays inside the rows' halo, so that the rails of the row
# next to a memory still meet the core straps.
set grid_halo [expr {$macro_halo - 0.12}]
define_pdn_grid -name memories -voltage_domains CORE -macro -default \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.2 -offset 0.5
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

pdngen

# Placed netlist

source flow/settings.tcl

# Read the placed layout
read_db $flow_dir/3_place.odb

# Write the scan-stitched netlist
# Taps carry no logic, so they are left out for simulation and equivalence.
write_verilog -remove_cells [list $tap_cell] $flow_dir/3_place.v

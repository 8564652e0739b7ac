# Scan-stitched netlist of a stage

source flow/settings.tcl
set stage [expr {[info exists ::env(NETLIST_STAGE)] ? $::env(NETLIST_STAGE) : "3_place"}]

# Read the layout
read_db $flow_dir/$stage.odb

# Write the netlist
# Taps, fill and decap carry no logic, so they are left out for simulation and
# equivalence.
write_verilog -remove_cells [list $tap_cell FILLER* DECAP*] $flow_dir/$stage.v

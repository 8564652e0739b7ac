# Timing setup

# Bar cells
set_dont_use $dont_use_cells

# Set wire parasitics
# The platform leaves M8 and M9 without resistance, which the grid analysis
# refuses, and its clock wire value is far above that of M5, where the clock
# tree is routed.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read the constraints
# The layout times scan_en as a port in the functional mode, so that its
# buffer tree and the shift paths are repaired.
set ::env(LAYOUT_SCAN_TIMED) 1
read_sdc $sdc_file

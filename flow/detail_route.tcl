# Shader slice detailed route

source flow/settings.tcl
set_thread_count $threads

# Read the global route
source flow/corners.tcl
read_db $flow_dir/5_1_grt.odb
set ::clock_tree_built 1
source flow/timing.tcl

# Route on the tracks
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations left"

# Check the wiring
check_wiring

# Save the stage
write_db $flow_dir/5_2_route.odb
write_def $flow_dir/5_2_route.def

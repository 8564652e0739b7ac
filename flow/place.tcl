# Shader slice placement

source flow/settings.tcl
set_thread_count $threads

# Read the floorplan
read_db $flow_dir/2_floorplan.odb
foreach lib $slow_libs {
  read_liberty $lib
}
source flow/timing.tcl

# Place for wire length
# This first placement only gives the scan stitching the flops' locations.
global_placement -density $place_density -skip_io

# Insert the spare cells
# They stay locked through the timing-driven placement and are legalized
# with the rest.
source flow/spares.tcl

# Stitch the scan chains
source flow/scan_stitch.tcl

# Buffer the ports
# The port buffers are held through the timing-driven placement, which
# otherwise rebuilds some of them into inverter pairs.
buffer_ports -inputs -outputs
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_buffers]

# Place again for timing
global_placement -timing_driven -density $place_density
unset_dont_touch [get_cells $port_buffers]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
improve_placement
check_placement

# Check the supplies
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing at the slow corner
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_design_area
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $report_dir/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} > $report_dir/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_electrical.rpt
check_setup -verbose > $report_dir/3_place_check_setup.rpt

# Save the stage
write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def

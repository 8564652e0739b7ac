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

# Take the output port buffers to their pins
# Wire length alone leaves a port buffer anywhere between its driver and its
# pin, and timing-driven placement leaves most beside the driver, so the port
# nets of a wide bus ran along the pin edge to pins up to 120 um away. Moved
# to the pin's edge, the buffer takes the long wire onto its input net, which
# the router can lead through the core.
set core_area [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set wanted 0
  foreach pattern $place_buffers_at_pins {
    if {[string match $pattern [$bterm getName]]} {
      set wanted 1
    }
  }
  if {!$wanted || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set buffer [$iterm getInst]
    set width  [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {min(max($pin_x - $width / 2, [$core_area xMin]), [$core_area xMax] - $width)}]
    set y [expr {min(max($pin_y - $height / 2, [$core_area yMin]), [$core_area yMax] - $height)}]
    lassign [$buffer getLocation] old_x old_y
    if {abs($x - $old_x) + abs($y - $old_y) > $place_buffer_reach * [$block getDefUnits]} {
      $buffer setLocation $x $y
      incr moved
    }
  }
}
puts "place: $moved output port buffers taken to their pins"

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

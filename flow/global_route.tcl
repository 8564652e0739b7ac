# Shader slice global route

source flow/settings.tcl
set_thread_count $threads

# Read the clock tree
source flow/corners.tcl
read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
source flow/timing.tcl

# Keep vias off the memory pins
# The memories' M4 pins are 24 nm squares, 76 nm from the M4 obstruction and
# 24 nm from the supply pins inside. The M4 landing of a via on such a pin
# breaks the spacing to both, so a thin M5 blockage over each pin edge makes
# the router enter the pins on M4 from outside.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set m5    [[ord::get_db_tech] findLayer M5]
set inward  [expr {round($pin_keepout_inward * $dbu)}]
set outward [expr {round($pin_keepout_outward * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      break
    }
  }
  if {$pin_x < [$box xCenter]} {
    set x0 [expr {[$box xMin] - $outward}]
    set x1 [expr {[$box xMin] + $inward}]
  } else {
    set x0 [expr {[$box xMax] - $inward}]
    set x1 [expr {[$box xMax] + $outward}]
  }
  odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
  puts "global route: M5 blockage over the pins of [$inst getName]"
}

# Route on the grid
# Signals use M2 to M7 and the clock M5 to M7. M8 and M9 carry only the power
# grid. A level may give a layer a reserve of its own, and the congestion
# report shows where routes run over the reserve.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_iterations \
  -congestion_report_file $report_dir/5_1_congestion.rpt -verbose

# Report timing on the routes
estimate_parasitics -global_routing
foreach corner {ss ff} {
  puts "global route: before repair, $corner setup WNS [format %.1f [mode_slack max $corner]] TNS [format %.1f [mode_tns max $corner]], hold WNS [format %.1f [mode_slack min $corner]] ps"
}

# Repair on the routes
# SLVT is barred or freed for setup repair as after the tree.
global_route -start_incremental
repair_design
if {$repair_slvt} {
  unset_dont_use $slvt_cells
}
repair_timing -setup -setup_margin $setup_margin -few_cells
if {$repair_slvt} {
  set_dont_use $slvt_cells
}
repair_timing -hold -hold_margin $hold_margin
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt
check_placement

# Report timing at both corners
estimate_parasitics -global_routing
foreach corner {ss ff} {
  puts "global route: $corner setup WNS [format %.1f [mode_slack max $corner]] TNS [format %.1f [mode_tns max $corner]], hold WNS [format %.1f [mode_slack min $corner]] TNS [format %.1f [mode_tns min $corner]] ps"
}
report_design_area
report_checks -path_delay max -group_path_count 10 -sort_by_slack -corner ss -fields {slew capacitance fanout} > $report_dir/5_1_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -corner ff -fields {slew capacitance fanout} > $report_dir/5_1_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_1_electrical.rpt

# Save the stage
write_db $flow_dir/5_1_grt.odb

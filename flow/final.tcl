# Shader slice final layout

source flow/settings.tcl
set_thread_count $threads

# Read the routed layout
source flow/corners.tcl
read_db $flow_dir/5_3_eco.odb
set ::clock_tree_built 1
source flow/timing.tcl
set block [ord::get_db_block]

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement

# Check the supplies and the wiring
check_power_grid -net VDD
check_power_grid -net VSS
check_wiring

# Save the final layout
# The database and the DEF are written ahead of the extraction.
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def

# Extract the routed wires
# ASAP7 has one set of RC rules, so both corners read the same file.
extract_parasitics -ext_model_file $rc_rules
write_spef $flow_dir/6_final.spef
read_spef $flow_dir/6_final.spef
read_constraints

# Report timing at both corners
set summary [open $report_dir/6_final_summary.rpt w]
puts $summary [format "%-8s %12s %12s %12s %12s" Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
foreach corner {ss ff} {
  set line [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner \
    [mode_slack max $corner] [mode_tns max $corner] \
    [mode_slack min $corner] [mode_tns min $corner]]
  puts $summary $line
  puts "final: $line"
}
puts $summary ""
puts $summary "Times in ps, extracted parasitics, 5% OCV."
puts $summary "Limit violations: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout."

# Count cells and SLVT
set cell_count 0
set slvt_count 0
set cell_area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match $slvt_cells [$master getName]]} {
    incr slvt_count
  }
}
set slvt_share [expr {double($slvt_count) / $cell_count}]
set slvt_result [expr {$slvt_share <= $slvt_limit ? "pass" : "FAIL"}]
puts $summary "Cells: $cell_count, [format %.1f $cell_area] um2."
puts $summary "SLVT: $slvt_count cells, [format %.1f [expr {100 * $slvt_share}]]% against a limit of [expr {round(100 * $slvt_limit)}]%, $slvt_result."
close $summary
puts "final: $cell_count cells, [format %.1f $cell_area] um2, SLVT [format %.1f [expr {100 * $slvt_share}]]% $slvt_result"
report_design_area

report_checks -path_delay max -group_path_count 20 -sort_by_slack -corner ss -fields {slew capacitance fanout} > $report_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -corner ss -fields {slew capacitance fanout} > $report_dir/6_final_hold_ss.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -corner ff -fields {slew capacitance fanout} > $report_dir/6_final_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt
report_cell_usage -verbose > $report_dir/6_final_cells.rpt

# ECO 1 final layout

source flow/settings.tcl
set_thread_count $threads
set eco_dir $::env(ECO_DIR)

# Read the spliced layout
source flow/corners.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $eco_dir/6_final.def
set ::clock_tree_built 1
source flow/timing.tcl
set block [ord::get_db_block]

# Check the wiring
check_placement
check_wiring
write_db $eco_dir/6_final.odb

# Extract the routed wires
extract_parasitics -ext_model_file $rc_rules
write_spef $eco_dir/6_final.spef
read_spef $eco_dir/6_final.spef
read_constraints

# Report timing at both corners
set summary [open $eco_dir/reports/6_final_summary.rpt w]
puts $summary [format "%-8s %12s %12s %12s %12s" Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"]
foreach corner {ss ff} {
  set line [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner \
    [mode_slack max $corner] [mode_tns max $corner] \
    [mode_slack min $corner] [mode_tns min $corner]]
  puts $summary $line
  puts "eco1 final: $line"
}
puts $summary ""
puts $summary "Times in ps, extracted parasitics, 5% OCV."
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts $summary "Limit violations: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance, [sta::max_fanout_violation_count] fanout."
close $summary

report_checks -path_delay max -group_path_count 20 -sort_by_slack -corner ss -fields {slew capacitance fanout} > $eco_dir/reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -corner ff -fields {slew capacitance fanout} > $eco_dir/reports/6_final_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/reports/6_final_electrical.rpt

# Write the netlist
# Taps and fill carry no logic, so they are left out for simulation.
set physical {}
foreach inst [$block getInsts] {
  if {[string match {TAPCELL*} [[$inst getMaster] getName]] || [string match {FILLER*} [[$inst getMaster] getName]] ||
      [string match {DECAP*} [[$inst getMaster] getName]]} {
    lappend physical [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $eco_dir/6_final.v

# Stop on a limit violation
# The ECO's wires are new, so slew and capacitance are judged here before the
# layout goes to sign-off; the database is taken away, so that make does not
# take the layout as built.
if {$limit_violations > 0} {
  file delete $eco_dir/6_final.odb
  error "eco1 final: $limit_violations slew, capacitance or fanout violations, see $eco_dir/reports/6_final_electrical.rpt"
}

# Shader slice routed ECO

source flow/settings.tcl
set_thread_count $threads

# Read the routed layout
source flow/corners.tcl
read_db $flow_dir/5_2_route.odb
set ::clock_tree_built 1
source flow/timing.tcl
set block [ord::get_db_block]

# Time the routed wires
# Every scene reads the one SPEF, since ASAP7 has one set of RC rules. The
# constraints are read again on it, so that the port budgets count from the
# registers' extracted clock arrival, as sign-off's do.
proc time_extracted {name} {
  global rc_rules flow_dir
  extract_parasitics -ext_model_file $rc_rules
  write_spef $flow_dir/$name.spef
  read_spef $flow_dir/$name.spef
  read_constraints
  set figures [dict create \
    setup_ss [mode_slack max ss] \
    hold_ss  [mode_slack min ss] \
    hold_ff  [mode_slack min ff] \
    slew     [sta::max_slew_violation_count] \
    load     [sta::max_capacitance_violation_count] \
    fanout   [sta::max_fanout_violation_count]]
  puts "eco: $name, setup WNS [format %.1f [dict get $figures setup_ss]] ps at SS, hold WNS [format %.1f [dict get $figures hold_ss]] at SS and [format %.1f [dict get $figures hold_ff]] at FF, [dict get $figures slew] slew, [dict get $figures load] load and [dict get $figures fanout] fanout violations"
  return $figures
}
set before [time_extracted 5_3_eco_before]

# Decide whether a repair is needed
# Hold is repaired below a small floor, not only below zero, because the
# routed clock wires move the port budgets' reference and a flat timing run
# of the array reads hold inside the slice a few ps worse.
set misses {}
if {[dict get $before setup_ss] < 0} {
  lappend misses setup
}
if {[dict get $before hold_ss] < $eco_hold_floor || [dict get $before hold_ff] < $eco_hold_floor} {
  lappend misses hold
}
if {[dict get $before slew] + [dict get $before load] + [dict get $before fanout] > 0} {
  lappend misses electrical
}

# Note each net's pins and their places
# Nets whose pins change or move lose their wires before the incremental
# route, so that the router lays them again.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

if {[llength $misses] == 0} {
  puts "eco: timing and limits are met on the routed wires, hold by $eco_hold_floor ps, nothing to repair"
} else {
  puts "eco: repairing [join $misses {, }]"
  set old_nets [net_signatures]

  # Repair in place
  global_route -start_incremental
  repair_design
  unset_dont_use $slvt_cells
  repair_timing -setup -setup_margin $eco_setup_margin -few_cells
  set_dont_use $slvt_cells
  repair_timing -hold -hold_margin $hold_margin
  repair_design
  detailed_placement
  check_placement

  # Strip the wires of changed nets
  set changed 0
  dict for {name pins} [net_signatures] {
    if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins} {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  puts "eco: $changed nets changed"

  # Route the changes
  global_route -end_incremental -congestion_report_file $report_dir/5_3_eco_congestion.rpt
  detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -verbose 1
  puts "eco: [detailed_route_num_drvs] routing violations left"
  time_extracted 5_3_eco_after
}

# Save the stage
write_db $flow_dir/5_3_eco.odb

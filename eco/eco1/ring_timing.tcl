# Ring path timing of a final layout

source flow/settings.tcl
set_thread_count $threads
set layout_dir $::env(RING_TIMING_DIR)

source flow/corners.tcl
read_db $layout_dir/6_final.odb
set ::clock_tree_built 1
source flow/timing.tcl
read_spef $layout_dir/6_final.spef

# Report the worst ring paths
# Paths from the ring inputs carry the decode after ECO 1, those into the
# ring outputs the output register's clock-to-output.
set report [open $::env(RING_TIMING_REPORT) w]
puts $report [format "%-34s %10s %10s" "Ring paths of $layout_dir" "Setup SS" "Hold FF"]
# The ECO's bypass nets carry the paths that the input register no longer
# captures; a layout without them (the base) gets dashes on that line.
set bypasses [get_nets -quiet eco1_bypass_*]
foreach {label selection} [list \
    "from ring_in_* ports" [list -from [get_ports ring_in_*]] \
    "from ring_in_* through bypasses" [list -from [get_ports ring_in_*] -through $bypasses] \
    "to ring_out_* ports" [list -to [get_ports ring_out_*]] \
    "ring_clk to ring_clk" [list -from [get_clocks ring_clk] -to [get_clocks ring_clk]]] {
  if {[string match "*through*" $label] && [llength $bypasses] == 0} {
    puts $report [format "%-34s %10s %10s" $label -- --]
    continue
  }
  set setup [get_property [lindex [find_timing_paths {*}$selection -path_delay max -scene ss] 0] slack]
  set hold  [get_property [lindex [find_timing_paths {*}$selection -path_delay min -scene ff] 0] slack]
  puts $report [format "%-34s %10.1f %10.1f" $label $setup $hold]
}
puts $report "Slack in ps, extracted parasitics."
close $report
report_checks -from [get_ports ring_in_*] -path_delay min -scene ff -group_path_count 5 >> $::env(RING_TIMING_REPORT)

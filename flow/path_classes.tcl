# Failing path list of a placed trial

source flow/settings.tcl
set_thread_count $threads

# Read the placed design
set stage [expr {[info exists ::env(CLASS_STAGE)] ? $::env(CLASS_STAGE) : "3_place"}]
read_db $flow_dir/$stage.odb
foreach lib $slow_libs {
  read_liberty $lib
}
source flow/timing.tcl
estimate_parasitics -placement

# List every failing end at SS with its worst path
# A line gives the slack in ps, start, end, the cells on the path and its
# slowest cell with that cell's delay. CLASS_SLACK_MAX, in ps, also lists the
# ends that meet by less, for a design that has no failing end.
set slack_max [expr {[info exists ::env(CLASS_SLACK_MAX)] ? $::env(CLASS_SLACK_MAX) : 0}]
set out [open $report_dir/${stage}_failing_paths.tsv w]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max \
             -sort_by_slack]
foreach path $paths {
  set cells {}
  set slowest ""
  set slowest_delay 0
  set last_arrival ""
  set last_cell ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set instance [join [lrange [split $name /] 0 end-1] /]
    set arrival [get_property $point arrival]
    if {$instance ne "" && $instance eq $last_cell && $last_arrival ne ""} {
      set delay [expr {$arrival - $last_arrival}]
      if {$delay > $slowest_delay} {
        set slowest_delay $delay
        set slowest [get_full_name [get_lib_cells -of_objects [get_cells $instance]]]
      }
    }
    if {$instance ne "" && $instance ni $cells} {
      lappend cells $instance
    }
    set last_cell $instance
    set last_arrival $arrival
  }
  puts $out [format "%.1f\t%s\t%s\t%d\t%s\t%.1f" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [expr {[llength $cells] - 1}] [file tail $slowest] $slowest_delay]
}
close $out
puts "path classes: [llength $paths] failing ends at SS in $report_dir/${stage}_failing_paths.tsv"

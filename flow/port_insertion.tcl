# Port group insertion delay

source flow/settings.tcl
set_thread_count $threads
set view     $::env(VIEW)
set view_dir $::env(VIEW_DIR)
set top      $::env(TOP)
file mkdir $view_dir

# Read one corner
# Each corner is measured in a session of its own, so that no arrival takes
# the other corner's delays.
switch $view {
  ss      {set libs $slow_libs; set corner SS}
  tt      {set libs [string map {_SS_ _TT_} $slow_libs]; set corner TT}
  ff      {set libs $fast_libs; set corner FF}
  default {error "port insertion: VIEW is ss, tt or ff, not '$view'"}
}
foreach lib $libs {
  read_liberty $lib
}
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $flow_dir/6_final.spef

# Find the registers behind each port group
# An input's registers are the ends that it reaches, an output's the
# registers that start its paths.
proc port_registers {patterns} {
  set clock_pins {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only]
    } else {
      set ends [get_fanin -to $port -startpoints_only]
    }
    foreach pin $ends {
      if {[get_property $pin is_port]} {
        continue
      }
      foreach clock_pin [get_pins -of_objects [get_property $pin instance]] {
        if {[get_property $clock_pin is_register_clock]} {
          dict set clock_pins [get_full_name $clock_pin] $clock_pin
        }
      }
    }
  }
  return [dict values $clock_pins]
}

# Measure the insertion delay per port group
set groups {
  "North texture"   clk      {tex_req_* tex_rsp_*}
  "West attributes" clk      {attr_*}
  "East export"     clk      {exp_*}
  "Ring"            ring_clk {ring_in_* ring_out_*}
}
set report_file $view_dir/${top}_insertion_$view.rpt
set report [open $report_file w]
puts $report "Insertion delay of the registers behind each port group at $corner, 6_final"
puts $report ""
puts $report [format "%-16s %-9s %9s %9s %9s %9s" Group Clock Registers Earliest Mean Latest]
foreach {group clock patterns} $groups {
  set early {}
  set late {}
  foreach pin [port_registers $patterns] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {[llength $late] == 0} {
    close $report
    file delete $report_file
    error "port insertion: no registers found behind the $group ports"
  }
  set early [lsort -real $early]
  set late [lsort -real $late]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set line [format "%-16s %-9s %9d %9.1f %9.1f %9.1f" $group $clock [llength $late] [lindex $early 0] $mean [lindex $late end]]
  puts $report $line
  puts "port insertion $view: $line"
}
puts $report ""
puts $report "Times in ps, rising edge, OCV derate included. Earliest is the early"
puts $report "arrival, Mean and Latest are late arrivals."
close $report
puts "port insertion: $report_file"

# Stall path report

source flow/settings.tcl
set_thread_count $threads
if {[info exists ::env(REPORT_DIR)] && $::env(REPORT_DIR) ne ""} {
  set report_dir $::env(REPORT_DIR)
}
file mkdir $report_dir

# Name the stall signals
# The defaults follow the RTL, and the self-test overrides them.
set ready_ports  {exp_ready tex_req_ready}
set copy_pattern *pipe_hold*
set gate_pattern *.u_icg
if {[info exists ::env(STALL_READY_PORTS)] && $::env(STALL_READY_PORTS) ne ""} {
  set ready_ports $::env(STALL_READY_PORTS)
}
if {[info exists ::env(STALL_COPY_PATTERN)] && $::env(STALL_COPY_PATTERN) ne ""} {
  set copy_pattern $::env(STALL_COPY_PATTERN)
}
if {![info exists stall_ready_gate_free]} {
  set stall_ready_gate_free 0
}
if {[info exists ::env(STALL_READY_GATE_FREE)] && $::env(STALL_READY_GATE_FREE) ne ""} {
  set stall_ready_gate_free $::env(STALL_READY_GATE_FREE)
}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "stall paths: FAIL $message"
}

# Read the layout at SS
# Only the slow libraries are read, so every slack below is the SS one.
# STALL_STAGE can name an earlier database with a clock tree, such as 4_cts,
# to see the stall paths on a trial tree before routing.
set stage 6_final
if {[info exists ::env(STALL_STAGE)] && $::env(STALL_STAGE) ne ""} {
  set stage $::env(STALL_STAGE)
}
if {$stage ni {4_cts 5_1_grt 5_2_route 5_3_eco 6_final}} {
  puts "stall paths: FAIL $stage has no clock tree"
  exit 1
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $flow_dir/$stage.odb
set ::clock_tree_built 1

# Read the functional constraints alone
# The layout's own timing setup is not sourced, so that no other mode or
# scene takes part and every path below is timed as sign-off times func.
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
if {[info exists ::env(STALL_EXTRA_SDC)] && $::env(STALL_EXTRA_SDC) ne ""} {
  read_sdc $::env(STALL_EXTRA_SDC)
  puts "stall paths: extra constraints from $::env(STALL_EXTRA_SDC)"
}

# Read the parasitics
# The final stage must have extracted ones. An earlier stage without them
# gets wires estimated from placement, with the layout's own clock wire layer.
set spef $flow_dir/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted parasitics"
} elseif {$stage eq "6_final"} {
  puts "stall paths: FAIL no parasitics at $spef"
  exit 1
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}
set clock [get_clocks clk]
set period [format %.1f [get_property $clock period]]
puts "stall paths: $stage at SS, func mode, clk period $period ps, $parasitics"

# Collect the stopping cells
set stop_cells {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]
      || [get_property $cell is_macro] || [get_property $cell is_memory]} {
    dict set stop_cells $cell 1
  }
}
set gate_cells [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
puts "stall paths: [dict size $stop_cells] registers, memories and clock gates, [llength $gate_cells] of them gates"

# Follow a signal through combinational logic
# The walk stops at the inputs of registers, memories and clock gates and
# returns those input pins. Every pin, net and cell on the way is kept in
# cone_objects for the exception check.
array set cone_objects {}
proc forward_cone {sources {buffers_only 0}} {
  set loads {}
  set queue $sources
  array set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue source]
    foreach net [get_nets -quiet -of_objects $source] {
      set ::cone_objects($net) 1
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[info exists seen($pin)] || [get_property $pin direction] ne "input"} {
          continue
        }
        set seen($pin) 1
        set ::cone_objects($pin) 1
        set cell [get_cells -of_objects $pin]
        if {[dict exists $::stop_cells $cell]} {
          lappend loads $pin
          continue
        }
        if {$buffers_only && ![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
          continue
        }
        set ::cone_objects($cell) 1
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          set ::cone_objects($output) 1
          lappend queue $output
        }
      }
    }
  }
  return $loads
}

proc output_pins {cell} {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

proc is_gate_enable {pin} {
  set cell [get_cells -of_objects $pin]
  return [expr {[get_property $cell is_clock_gate] && [get_property $pin name] eq "ENA"}]
}

# Check a timed path for exceptions
# A set_max_delay ends as a path delay, and a multicycle path moves the
# capture edge past the next one.
proc check_path {end label} {
  if {[$end is_path_delay]} {
    fail "$label is timed by set_max_delay"
  }
  set capture [expr {[$end target_clk_time] * 1e12}]
  if {abs($capture - $::period) > 0.5} {
    fail "$label is captured at [format %.1f $capture] ps, not one period later"
  }
}

# Find the ready ports and their port flops
# A port flop is a register that the port reaches through buffers and
# inverters alone.
set port_objects {}
set port_flops {}
foreach name $ready_ports {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    fail "ready port $name matches nothing"
    continue
  }
  lappend port_objects $port
  set flops {}
  foreach pin [forward_cone [list $port] 1] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_clock_gate] && [get_property $pin is_register_clock] == 0} {
      lappend flops $cell
    }
  }
  if {![llength $flops]} {
    fail "ready port $name reaches no port flop"
  }
  foreach flop $flops {
    puts "stall paths: port flop [get_full_name $flop] on $name"
    lappend port_flops $flop
  }
}

# Find the pipe_hold copies
set copies {}
foreach cell [get_cells -quiet -hierarchical $copy_pattern] {
  if {[get_property $cell is_sequential]} {
    lappend copies $cell
  }
}
if {![llength $copies]} {
  fail "no register matches $copy_pattern"
}
puts "stall paths: [llength $copies] copies of the hold ($copy_pattern)"

# Find the instantiated clock gates
set instantiated_gates {}
foreach cell $gate_cells {
  if {[string match $gate_pattern [get_full_name $cell]]} {
    lappend instantiated_gates $cell
  }
}
if {![llength $instantiated_gates]} {
  fail "no clock gate matches $gate_pattern"
}
puts "stall paths: [llength $instantiated_gates] instantiated and [expr {[llength $gate_cells] - [llength $instantiated_gates]}] inferred clock gates"

# Time the port flops to the copies
puts "stall paths: part 1, port flops to copies"
set part1 {}
set flop_loads {}
foreach flop $port_flops {
  dict set flop_loads $flop [forward_cone [output_pins $flop]]
}
foreach copy $copies {
  set worst ""
  set reached 0
  foreach flop $port_flops {
    set copy_loads {}
    foreach pin [dict get $flop_loads $flop] {
      if {[get_cells -of_objects $pin] eq $copy} {
        lappend copy_loads $pin
      }
    }
    if {![llength $copy_loads]} {
      fail "[get_full_name $flop] does not reach [get_full_name $copy]"
      continue
    }
    set ends [find_timing_paths -from $flop -to $copy_loads -path_delay max -endpoint_path_count 1 -group_path_count 10]
    if {![llength $ends]} {
      fail "no timed path from [get_full_name $flop] to [get_full_name $copy]"
      continue
    }
    incr reached
    foreach end $ends {
      check_path $end "[get_full_name $flop] to [get_full_name $copy]"
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $flop]]
      }
    }
  }
  if {$worst ne ""} {
    lappend part1 [list [lindex $worst 1] [get_full_name $copy] [lindex $worst 0] $reached]
  }
}

# Time the copies to the clock gates
# The enable is checked against the clock at the gate, which arrives earlier
# than at the registers behind it.
puts "stall paths: part 2, copies to clock gate enables"
set part2 {}
set copy_summary {}
set enables {}
foreach copy $copies {
  set loads [forward_cone [output_pins $copy]]
  set gate_loads {}
  set register_loads {}
  foreach pin $loads {
    if {[is_gate_enable $pin]} {
      lappend gate_loads $pin
      dict set enables $pin 1
    } elseif {![get_property $pin is_register_clock]} {
      lappend register_loads $pin
    }
  }
  if {![llength $gate_loads] && ![llength $register_loads]} {
    fail "[get_full_name $copy] reaches no clock gate and no register"
  }
  set register_slack ""
  if {[llength $register_loads]} {
    set ends [find_timing_paths -from $copy -to $register_loads -path_delay max -group_path_count 1]
    if {![llength $ends]} {
      fail "no timed path from [get_full_name $copy] to its [llength $register_loads] register inputs"
    } else {
      set register_slack [get_property [lindex $ends 0] slack]
    }
  }
  lappend copy_summary [list [get_full_name $copy] [llength $gate_loads] [llength $register_loads] $register_slack]
}
set enables [dict keys $enables]
foreach gate $instantiated_gates {
  set enable [get_pins -of_objects $gate -filter "name == ENA"]
  if {$enable ni $enables} {
    fail "no copy reaches [get_full_name $gate]"
  }
}
if {[llength $enables]} {
  set ends [find_timing_paths -from $copies -to $enables -path_delay max -endpoint_path_count 1 \
    -group_path_count [expr {[llength $enables] + 10}]]
  set timed {}
  foreach end $ends {
    set enable [get_property $end endpoint]
    set start [get_cells -of_objects [get_property $end startpoint]]
    check_path $end "[get_full_name $start] to [get_full_name $enable]"
    set clock_arrival [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e12}]
    lappend part2 [list [get_full_name $start] [get_full_name $enable] [get_property $end slack] $clock_arrival $enable]
    dict set timed $enable 1
  }
  foreach enable $enables {
    if {![dict exists $timed $enable]} {
      fail "[get_full_name $enable] is reached by a copy but has no timed path from one"
    }
  }
}

# Time the ready ports to their loads
# A port's load enable is combinational from the pin, so these paths use
# the port's input budget.
puts "stall paths: part 3, ready ports to gate enables and registers"
set part3 {}
set port_arrivals {}
foreach port $port_objects {
  set loads {}
  foreach pin [forward_cone [list $port]] {
    if {![get_property $pin is_register_clock]} {
      lappend loads $pin
    }
  }
  if {![llength $loads]} {
    fail "ready port [get_full_name $port] reaches no register or clock gate"
    continue
  }
  set ends [find_timing_paths -from $port -to $loads -path_delay max -endpoint_path_count 1 \
    -group_path_count [expr {[llength $loads] + 10}]]
  if {[llength $ends] != [llength $loads]} {
    fail "[get_full_name $port] reaches [llength $loads] inputs but [llength $ends] are timed"
  }
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    check_path $end "[get_full_name $port] to [get_full_name $endpoint]"
    set kind register
    if {[is_gate_enable $endpoint]} {
      set kind gate
    } elseif {[get_cells -of_objects $endpoint] in $port_flops} {
      set kind "port flop"
    }
    lappend part3 [list [get_full_name $port] [get_full_name $endpoint] [get_property $end slack] $kind $endpoint]
  }
  set first_point [lindex [get_property [lindex $ends 0] points] 0]
  dict set port_arrivals [get_full_name $port] [get_property $first_point arrival]
}

# Check the exceptions
# The constraints are written out and every exception is matched against
# the stall paths: its from, to and through objects must each meet a start,
# an end or a pin, net or cell on the way (clk counts for a start or end).
puts "stall paths: exceptions on the stall paths"
set start_objects [list $clock {*}$port_objects]
foreach cell [concat $port_flops $copies] {
  lappend start_objects $cell {*}[get_pins -of_objects $cell]
}
set end_objects [list $clock]
foreach cell $copies {
  lappend end_objects $cell {*}[get_pins -of_objects $cell]
}
foreach row [concat $part2 $part3] {
  set pin [lindex $row end]
  lappend end_objects $pin [get_cells -of_objects $pin]
}
foreach object [concat $start_objects $end_objects] {
  set cone_objects($object) 1
}

namespace eval ::stall_sdc {
  variable exceptions {}
  foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
    proc $command {args} [format {variable exceptions; lappend exceptions [list %s $args]} $command]
  }
}
set written $report_dir/stall_paths_constraints.sdc
write_sdc -map_hpins $written
set channel [open $written]
set command ""
while {[gets $channel line] >= 0} {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\M} $command]} {
    namespace eval ::stall_sdc $command
  }
  set command ""
}
close $channel
file delete $written

proc meets {objects wanted} {
  foreach object [concat {*}$objects] {
    if {$object in $wanted} {
      return 1
    }
  }
  return 0
}

set exception_rows {}
foreach exception $::stall_sdc::exceptions {
  lassign $exception command arguments
  set from {}
  set to {}
  set throughs {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set option [lindex $arguments $index]
    switch -regexp -- $option {
      {^-(rise_|fall_)?from$}    { lappend from [lindex $arguments [incr index]] }
      {^-(rise_|fall_)?to$}      { lappend to [lindex $arguments [incr index]] }
      {^-(rise_|fall_)?through$} { lappend throughs [lindex $arguments [incr index]] }
    }
  }
  set touches [expr {(![llength $from] || [meets $from $start_objects])
                     && (![llength $to] || [meets $to $end_objects])}]
  foreach through $throughs {
    set on_path 0
    foreach object [concat {*}$through] {
      if {[info exists cone_objects($object)]} {
        set on_path 1
        break
      }
    }
    set touches [expr {$touches && $on_path}]
  }
  if {$touches} {
    set names [lmap object [concat {*}$from {*}$throughs {*}$to] {get_full_name $object}]
    fail "$command touches the stall paths ([join [lrange $names 0 2] {, }])"
    lappend exception_rows [list $command [join [lrange $names 0 2] {, }]]
  }
}
puts "stall paths: [llength $::stall_sdc::exceptions] exceptions read, [llength $exception_rows] on the stall paths"

# Fail on ready ports that reach a clock gate
# A level that sets stall_ready_gate_free loads its output registers by a
# multiplexer, so that each ready port ends at registers on the leaf clock.
if {$stall_ready_gate_free} {
  foreach row [lsearch -all -inline -index 3 $part3 gate] {
    fail "[lindex $row 0] drives the clock gate enable [lindex $row 1]"
  }
}

# Fail on negative slack
foreach row [concat $part1 $part2 $part3] {
  if {[lindex $row 2] < 0} {
    fail "[lindex $row 0] to [lindex $row 1] misses by [format %.1f [expr {-[lindex $row 2]}]] ps"
  }
}
foreach row $copy_summary {
  if {[lindex $row 3] ne "" && [lindex $row 3] < 0} {
    fail "[lindex $row 0] to its registers misses by [format %.1f [expr {-[lindex $row 3]}]] ps"
  }
}
if {![llength $part1]} {
  fail "part 1 has no path"
}
if {![llength $part2]} {
  fail "part 2 has no path"
}
if {![llength $part3]} {
  fail "part 3 has no path"
}

# Write the report
proc worst {rows} {
  if {![llength $rows]} {
    return "none"
  }
  return [format %.1f [lindex [lsort -real -index 2 $rows] 0 2]]
}
set report [open $report_dir/stall_paths.rpt w]
puts $report "Stall paths of clk at SS, func mode, $stage with $parasitics"
puts $report "Setup slack in ps, clock period $period ps. Clock gate enables are checked"
puts $report "against the clock at the gate."
puts $report ""
puts $report "1. Port flops to pipe_hold copies"
puts $report "[llength $port_flops] port flops, [llength $copies] copies, worst slack [worst $part1] ps"
puts $report ""
puts $report [format "%-52s %-52s %9s %6s" From To "Slack" Flops]
foreach row [lsort -real -index 2 $part1] {
  puts $report [format "%-52s %-52s %9.1f %6d" {*}$row]
}
puts $report ""
puts $report "2. pipe_hold copies to clock gate enables"
puts $report "[llength $part2] gates reached of [llength $gate_cells] ([llength $instantiated_gates] instantiated), worst slack [worst $part2] ps"
puts $report ""
puts $report [format "%-52s %-60s %9s %9s" "From (worst copy)" "To" "Slack" "Gate clock"]
foreach row [lsort -real -index 2 $part2] {
  puts $report [format "%-52s %-60s %9.1f %9.1f" {*}[lrange $row 0 3]]
}
puts $report ""
puts $report [format "%-52s %6s %10s %15s" Copy Gates "Registers" "Register slack"]
foreach row $copy_summary {
  lassign $row name gates registers slack
  if {$slack ne ""} {
    set slack [format %.1f $slack]
  }
  puts $report [format "%-52s %6d %10d %15s" $name $gates $registers $slack]
}
puts $report ""
puts $report "3. Ready ports to gate enables and registers, through logic only"
set gate_rows [lsearch -all -inline -index 3 $part3 gate]
puts $report "[llength $part3] inputs reached, [llength $gate_rows] of them gate enables, worst slack [worst $part3] ps"
dict for {name arrival} $port_arrivals {
  puts $report "$name arrives at [format %.1f $arrival] ps, its input delay after the mean clock arrival"
}
puts $report ""
puts $report [format "%-16s %-64s %9s  %s" From To "Slack" Kind]
foreach row [lsort -real -index 2 $part3] {
  puts $report [format "%-16s %-64s %9.1f  %s" {*}[lrange $row 0 3]]
}
puts $report ""
puts $report "Exceptions: [llength $::stall_sdc::exceptions] read, [llength $exception_rows] on the stall paths"
foreach row $exception_rows {
  puts $report "  [lindex $row 0] [lindex $row 1]"
}
puts $report ""
if {[llength $failures]} {
  puts $report "Result: FAIL"
  foreach message $failures {
    puts $report "  $message"
  }
} else {
  puts $report "Result: pass"
}
close $report

puts "stall paths: part 1 worst [worst $part1] ps over [llength $part1] copies"
puts "stall paths: part 2 worst [worst $part2] ps over [llength $part2] gates"
puts "stall paths: part 3 worst [worst $part3] ps over [llength $part3] inputs, [llength $gate_rows] gate enables"
if {[llength $failures]} {
  puts "stall paths: FAIL, [llength $failures] faults, see $report_dir/stall_paths.rpt"
  exit 1
}
puts "stall paths: pass, see $report_dir/stall_paths.rpt"

# Array timing at one corner

set work    $::env(VIEWS_WORK)
set corner  $::env(VIEWS_CORNER)
set check   $::env(VIEWS_CHECK)
set top     $::env(VIEWS_TOP)

# Read the slice model and the port driver's library
read_liberty $::env(VIEWS_MODEL)
read_liberty $::env(VIEWS_DRIVER_LIB)
read_verilog $work/array.v
link_design ${top}_array
read_sdc $work/array_$corner.sdc

# List the model's arcs as read
set cell [lindex [get_lib_cells */$top] 0]
# A clock tree path has no related pin.
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  set from_name [expr {$from eq "NULL" ? "-" : [$from name]}]
  puts "arc $from_name [[$arc_set to] name] [$arc_set role]"
}

# Report the slack at each checked pin
set pins {}
set file [open $::env(VIEWS_PINS)]
while {[gets $file line] >= 0} {
  lassign $line kind name
  set pin [get_pins $name]
  puts "slack $kind $name [get_property $pin slack_$check]"
  dict lappend pins $kind $pin
}
close $file

# Report the worst path of each class
dict for {kind members} $pins {
  puts "path $kind"
  report_checks -path_delay $check -to $members -format full_clock_expanded -fields {cap slew} -digits 2
}

# Count the ring outputs that drive more than their limit
with_output_to_variable text {report_check_types -max_capacitance -violators}
set over [regexp -all -line {^\S+/ring_out_\S+\s.*VIOLATED} $text]
if {$over} {
  puts "capacitance $over ring output pins drive more than their max_capacitance"
  puts $text
}
puts "views: done"

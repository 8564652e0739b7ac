# Power by group on a simulated activity file
#
# Reads a final layout at TT with its parasitics, the clocks of the func
# mode and a VCD of the slice, and writes the power tool's report by group
# and the count of annotated pins, for tests/power/power_split.py to read.
#
# Settings from the environment:
#   POWER_ODB    the layout (6_final.odb)
#   POWER_SPEF   its parasitics (6_final.spef)
#   POWER_VCD    the activity file
#   POWER_SCOPE  the slice's scope in the VCD (idle_tb/dut)
#   POWER_ACTIVITY_TCL  instead of the VCD, a Tcl file that sets the pins'
#                activity, such as the sign-off command's activity.tcl, to
#                check this script's split against the sign-off figures
#   POWER_OUT    the report to write
#   PLATFORM_DIR, SDC_FILE, THREADS as for the flow's scripts

if {[info exists ::env(POWER_ACTIVITY_TCL)] && $::env(POWER_ACTIVITY_TCL) ne ""} {
  set ::env(POWER_VCD) $::env(POWER_ACTIVITY_TCL)
  set ::env(POWER_SCOPE) none
  set activity_tcl 1
} else {
  set activity_tcl 0
}
foreach name {POWER_ODB POWER_SPEF POWER_VCD POWER_SCOPE POWER_OUT PLATFORM_DIR SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power: $name is not set"
    exit 1
  }
}
foreach name {POWER_ODB POWER_SPEF POWER_VCD SDC_FILE} {
  if {![file exists $::env($name)]} {
    puts "power: $name $::env($name) does not exist"
    exit 1
  }
}
set platform_dir $::env(PLATFORM_DIR)
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
  set_thread_count $::env(THREADS)
}

# Typical corner libraries, all three threshold voltages, and the memories
# The memories' Liberty is the kit's own, unchanged: its power is a fixed
# energy on each clock edge and a fixed leakage (see power_split.py).
set memories {fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64}
set tt_libs {}
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_TT_nldm_211120.lib.gz INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
                     OA_${vt}VT_TT_nldm_211120.lib.gz SIMPLE_${vt}VT_TT_nldm_211120.lib.gz \
                     SEQ_${vt}VT_TT_nldm_220123.lib] {
    lappend tt_libs $platform_dir/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach memory $memories {
  lappend tt_libs $platform_dir/lib/NLDM/$memory.lib
}
suppress_message STA 1212
foreach lib $tt_libs {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)

# Clocks of the func mode, behind a built tree
# scan_en is held at 0 in func, as sign-off holds it.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Activity of the simulation
if {$activity_tcl} {
  # The sign-off command's file gives densities per second to two setters
  # of its timer, which the layout tool has as set_power_activity.
  namespace eval ::so {}
  set_cmd_units -time ns
  proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
  proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
  source $::env(POWER_ACTIVITY_TCL)
} else {
  read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
}

# Pins annotated
# The power tool counts the pins whose activity the VCD gave (its own count,
# ports included). The loop below counts, as the sign-off command does, each
# signal pin with a net of each cell with Liberty, by the source of the
# activity that the power was computed with: on the clock network ahead of
# any gate the tool takes the SDC's clock rather than the VCD (origin
# "clock"), which the bench runs at the same periods.
set pins 0
set vcd_used 0
set no_liberty [dict create]
set sources [dict create]
foreach inst [get_cells *] {
  if {[$inst liberty_cell] eq "NULL"} {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {![$pin is_pwr_gnd]} {
        dict incr no_liberty [get_property $inst ref_name]
        break
      }
    }
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    dict incr sources $origin
    if {$origin eq "vcd"} {
      incr vcd_used
    }
  }
}

# Report
set out [open $::env(POWER_OUT) w]
puts $out "# power_split.tcl"
puts $out "layout $::env(POWER_ODB)"
puts $out "parasitics $::env(POWER_SPEF)"
puts $out "activity $::env(POWER_VCD) scope $::env(POWER_SCOPE)"
puts $out "corner TT mode func"
puts $out "cell_pins $pins"
dict for {origin count} $sources {
  puts $out "used $origin $count"
}
# A cell with signal pins and no Liberty would have no power: the reader fails on it.
dict for {master count} $no_liberty {
  puts $out "no_liberty $master $count"
}
foreach master $memories {
  puts $out "memory $master [llength [get_cells -quiet -filter "ref_name == $master" *]]"
}
puts $out "section activity_annotation"
close $out
report_activity_annotation >> $::env(POWER_OUT)
set out [open $::env(POWER_OUT) a]
puts $out "section report_power"
close $out
report_power -digits 6 >> $::env(POWER_OUT)
puts "power: report in $::env(POWER_OUT), power computed from the VCD on $vcd_used of $pins cell pins"

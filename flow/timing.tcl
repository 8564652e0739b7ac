# Timing setup

# Bar cells
set_dont_use $dont_use_cells

# Set wire parasitics
# The platform leaves M8 and M9 without resistance, which the grid analysis
# refuses, and its clock wire value is far above that of M5, where the clock
# tree is routed.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Read the constraints of both modes
# Sign-off holds scan_en at 0 in the functional mode and times it, with the
# shift paths, in the shift mode at half the 10 ns shift clock. The layout
# times both modes, so that repair sees the same paths as sign-off. Corners
# that flow/corners.tcl defined get a shift scene each, and a session
# without corners gets one scene of each mode at SS. The routed stages read their parasitics for
# all scenes, so read_spef is given no corner.
proc read_constraints {} {
  if {![info exists ::shift_scenes]} {
    set_mode func
    set_mode shift
    set ::shift_scenes {}
    if {[info exists ::layout_corners]} {
      foreach corner $::layout_corners {
        define_scene shift_$corner -mode shift -liberty [expr {$corner eq "ss" ? $::slow_libs : $::fast_libs}]
        lappend ::shift_scenes shift_$corner
      }
    } else {
      define_scene ss -mode func -liberty $::slow_libs
      define_scene shift_ss -mode shift -liberty $::slow_libs
      lappend ::shift_scenes shift_ss
    }
    set_mode func
  }
  set ::SIGNOFF_MODE shift
  read_sdc -mode shift $::sdc_file
  set ::SIGNOFF_MODE func
  read_sdc -mode func $::sdc_file
  tighten_port_hold
}

# Ask more hold of the port paths
# The layout aims every hold check at hold_margin, and the port paths at
# port_hold_extra more, by lowering their least input and output delays in
# the functional mode. A lower least delay only tightens the check, and
# sign-off reads the constraints as written.
proc tighten_port_hold {} {
  set core [at_mean_arrival clk]
  set ring [at_mean_arrival ring_clk]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk ring_clk rst_n ring_rst_n scan_en}} {
      continue
    }
    set outside [expr {[string match ring_* $name] || $name eq "scan_in\[7\]" ? $ring : $core}]
    set_input_delay {*}$outside -min [expr {-$::port_hold_extra}] $port
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set outside [expr {[string match ring_* $name] || $name eq "scan_out\[7\]" ? $ring : $core}]
    set_output_delay {*}$outside -min [expr {-$::port_hold_extra}] $port
  }
}
read_constraints

# Take the worst of both modes at a corner
proc mode_slack {path_delay corner} {
  set slack [worst_slack -$path_delay -scene $corner]
  if {"shift_$corner" in $::shift_scenes} {
    set slack [expr {min($slack, [worst_slack -$path_delay -scene shift_$corner])}]
  }
  return $slack
}
proc mode_tns {path_delay corner} {
  set total [total_negative_slack -$path_delay -scene $corner]
  if {"shift_$corner" in $::shift_scenes} {
    set total [expr {$total + [total_negative_slack -$path_delay -scene shift_$corner]}]
  }
  return $total
}

# Shader slice constraints
# Times in ps and loads in fF, as the ASAP7 Liberty gives them.

if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode func
}

# Functional clock and port budgets
# A speed grade sets its own before it reads this file.
foreach {name value} {core_func_period 1250 north_budget 500 west_budget 560 east_budget 690 scan_budget 625} {
  if {![info exists $name]} {
    set $name $value
  }
}

# Clocks
if {$mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
} else {
  set core_period $core_func_period
  set ring_period 5000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Test mode
# Hold scan_en low in functional mode only, so that shift mode times it as a port.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en] ;# functional mode
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the memories by 10% because their Liberty has a typical view only.
foreach memory {fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$memory]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$memory]
}

# Port groups
set north_in [get_ports {tex_req_ready tex_rsp_valid tex_rsp_data[*] tex_rsp_tag[*]}]
set north_out [get_ports {tex_req_valid tex_req_data[*] tex_req_tag[*] tex_req_sampler[*] tex_rsp_ready}]
set west_in [get_ports {attr_valid attr_data[*] attr_pixel[*] attr_group[*] attr_tag[*] attr_last}]
set west_out [get_ports {attr_ready}]
set east_in [get_ports {exp_ready}]
set east_out [get_ports {exp_valid exp_data[*] exp_tag[*] exp_quad[*]}]
set ring_in [get_ports {ring_in_valid ring_in_hop[*] ring_in_addr[*] ring_in_data[*] ring_in_ack}]
set ring_out [get_ports {ring_out_valid ring_out_hop[*] ring_out_addr[*] ring_out_data[*] ring_out_ack}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_scan_in [get_ports {scan_in[7]}]
set ring_scan_out [get_ports {scan_out[7]}]

# Port budgets against the mean clock arrival at the registers
if {[info exists ::env(SIGNOFF_HOME)]} {
  set signoff_home $::env(SIGNOFF_HOME)
} else {
  set signoff_home /opt/signoff
}
source $signoff_home/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

if {$mode eq "func"} {
  # North edge, texture unit abutting
  set_input_delay {*}$core_outside -max $north_budget $north_in
  set_input_delay {*}$core_outside -min 0 $north_in
  set_output_delay {*}$core_outside -max $north_budget $north_out
  set_output_delay {*}$core_outside -min 0 $north_out

  # West edge, attribute source
  set_input_delay {*}$core_outside -max $west_budget $west_in
  set_input_delay {*}$core_outside -min 0 $west_in
  set_output_delay {*}$core_outside -max $west_budget $west_out
  set_output_delay {*}$core_outside -min 0 $west_out

  # East edge, render back end across the array
  set_input_delay {*}$core_outside -max $east_budget $east_in
  set_input_delay {*}$core_outside -min 0 $east_in
  set_output_delay {*}$core_outside -max $east_budget $east_out
  set_output_delay {*}$core_outside -min 0 $east_out

  # Ring on its own clock
  set_input_delay {*}$ring_outside -max 2500 $ring_in
  set_input_delay {*}$ring_outside -min 0 $ring_in
  set_output_delay {*}$ring_outside -max 2500 $ring_out
  set_output_delay {*}$ring_outside -min 0 $ring_out

  # Scan ports in functional mode
  # Each chain's first scan input gets half a core cycle.
  set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
  set_input_delay {*}$core_outside -min 0 $core_scan_in
  set_input_delay {*}$ring_outside -max $scan_budget $ring_scan_in
  set_input_delay {*}$ring_outside -min 0 $ring_scan_in

  # Scan outputs in functional mode
  # The last flip-flop of each chain also serves the function, so its path to scan_out is timed at half a core cycle.
  set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
  set_output_delay {*}$core_outside -min 0 $core_scan_out
  set_output_delay {*}$ring_outside -max $scan_budget $ring_scan_out
  set_output_delay {*}$ring_outside -min 0 $ring_scan_out
} else {
  # Every port in shift mode, at half the 10 ns period
  set core_in [concat $north_in $west_in $east_in $core_scan_in [get_ports scan_en]]
  set core_out [concat $north_out $west_out $east_out $core_scan_out]
  set_input_delay {*}$core_outside -max 5000 $core_in
  set_input_delay {*}$core_outside -min 0 $core_in
  set_output_delay {*}$core_outside -max 5000 $core_out
  set_output_delay {*}$core_outside -min 0 $core_out
  set_input_delay {*}$ring_outside -max 5000 [concat $ring_in $ring_scan_in]
  set_input_delay {*}$ring_outside -min 0 [concat $ring_in $ring_scan_in]
  set_output_delay {*}$ring_outside -max 5000 [concat $ring_out $ring_scan_out]
  set_output_delay {*}$ring_outside -min 0 [concat $ring_out $ring_scan_out]
}

# Asynchronous resets
# Each reset pin feeds only its own two-flop synchronizer, so it is bounded to one core period and has no hold check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay $core_func_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] ;# reset pins to their synchronizers
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] ;# asynchronous pins have no hold check

# Ring to core word transfer
# Request and acknowledge cross through synchronizers, and address and data are held stable for the whole handshake,
# so every register-to-register crossing is bounded to 1.25 ns and has no hold check. The 1 GHz grade keeps this
# bound, since the synchronized request reaches the core two core cycles after the data at the earliest. The bounds start at
# registers, so that scan_en, which reaches both domains from one pin, keeps its own port timing in shift mode.
set ring_registers [all_registers -clock ring_clk]
set core_registers [all_registers -clock clk]
set_max_delay 1250 -ignore_clock_latency -from $ring_registers -to [get_clocks clk] ;# request, address and data
set_max_delay 1250 -ignore_clock_latency -from $core_registers -to [get_clocks ring_clk] ;# acknowledge and quiesce handshake
set_false_path -hold -from $ring_registers -to [get_clocks clk] ;# synchronized, no hold relation
set_false_path -hold -from $core_registers -to [get_clocks ring_clk] ;# synchronized, no hold relation

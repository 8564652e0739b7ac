# Shader slice synthesis

# Read the run settings
set top        $::env(TOP)
set lanes      $::env(LANES)
set threads    $::env(THREADS)
set file_list  $::env(RTL_LIST)
set sdc_file   $::env(SDC_FILE)
set out_dir    $::env(SYNTH_DIR)
set report_dir $out_dir/reports
set lib_dir    $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $threads
puts "synthesis: $top with LANES = $lanes on $threads threads"

# Read the slow corner, LVT and RVT
# SLVT is left to timing repair in the layout. The standard cells come first
# because the first Liberty file sets the time unit (ps).
foreach vt {L R} {
  foreach name [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                     OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                     SEQ_${vt}VT_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}

# Read the memories last
foreach memory {fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64} {
  read_liberty $lib_dir/$memory.lib
}

# Bar cells as the platform does
# DFFHQx4 and DFFLQx4 have no scan twin, so flip-flops map to the QN cells
# that the layout swaps for SDFH and SDFL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF*}

# Keep every register of the RTL
# Equal registers (the pipe_hold copies in the lanes and the scheduler) and
# constant ones stay, so that the netlist pairs with the RTL by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set files {}
set list [open $file_list]
foreach line [split [read $list] \n] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $list
read_rtl -top $top -parameter LANES=$lanes {*}$files

# Group the cells by module
# Logic is still optimized across the module borders, and the flat netlist
# then names each cell by the path of its module, which the unit counts use.
set_keep_hierarchy -all -across
link_design $top

# Read the constraints
if {[info exists ::env(SIGNOFF_HOME)]} {
  set signoff_home $::env(SIGNOFF_HOME)
} else {
  set signoff_home /opt/signoff
}
read_sdc -read_dir $signoff_home $sdc_file

# Time the ring to core transfer by the clocks
# The constraints bound it with exceptions from all registers of each clock,
# and an enable on a path that an exception names keeps its multiplexer, so
# with them no register gets a clock gate (SEQ-011: no enable can be taken).
# Synthesis alone drops them: the clocks then give the same 1250 ps less the
# uncertainty, and the layout and sign-off read the constraints as written.
set ring_registers [all_registers -clock ring_clk]
set core_registers [all_registers -clock clk]
unset_path_exceptions -from $ring_registers -to [get_clocks clk]
unset_path_exceptions -from $core_registers -to [get_clocks ring_clk]
unset_path_exceptions -hold -from $ring_registers -to [get_clocks clk]
unset_path_exceptions -hold -from $core_registers -to [get_clocks ring_clk]

# Keep the clock gates of the RTL, and infer more
# The instantiated gates of every wave slot and lane stay as they are. An
# enable shared by enough register bits becomes a gate of the same cell, named
# <module path>.clockgate$_N, whose test enable synthesis ties low; the
# floorplan stage connects it to scan_en (flow/clock_gate_test.tcl).
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
# -min_bits 8: enable sets are 3 to 7 bits (71 sets, 366 bits) or 16 and up at two lanes, so no gate drives ten registers or fewer; -max_bits 64 keeps a 64-bit word under one gate.
# At 1 GHz the output registers of both quad queues keep their multiplexers
# (-except), so that exp_ready and tex_req_ready end at registers on the leaf
# clock and not at gate enables, whose clock comes early.
if {$top eq "shader_slice_x4_1ghz"} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -max_bits 64 \
    -except {u_slice/u_exporter/u_queue/out_* u_slice/u_texture/u_request_queue/out_*}
} else {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -max_bits 64
}

# Build the netlist
# The inner stages and the hints on the gated registers guide the equivalence
# check (tools/equiv.yaml reads the hints folder, which holds the stages too).
# Build like an earlier synthesis where one is named
# An ECO's patched RTL is built with the choices of its base, so that its
# netlist keeps the base's structure wherever the text is the same.
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  puts "synthesis: built like $::env(SYNTH_LIKE)"
  synthesize -stages $out_dir/stages -like $::env(SYNTH_LIKE)
} else {
  synthesize -stages $out_dir/stages
}
report_choices > $out_dir/synth_choices.txt
report_results
write_hints $out_dir/hints
set inferred_gates 0
foreach cell [get_cells *] {
  if {[string match {*clockgate$*} [get_full_name $cell]]} {
    incr inferred_gates
  }
}
if {!$inferred_gates} {
  error "synthesis: no clock gate was inferred, see SEQ-011 in the log"
}
puts "synthesis: $inferred_gates inferred clock gates"

# Write the netlist and the reports
file mkdir $report_dir
write_netlist -flat -paths $out_dir/1_synth.v
report_cell_usage -flat > $report_dir/synth_cells.rpt
report_checks -path_delay max -group_path_count 20 > $report_dir/synth_paths.rpt

# Count cells per unit
# A unit is the path down to an instance (u_*), with generate scopes kept:
# the first table stops at the first instance, the second at the next one
# inside it. Copies of a unit are folded together.
set cells [get_cells *]
set report [open $report_dir/synth_units.rpt w]
puts $report "Cells per unit, $top at LANES = $lanes, [llength $cells] cells in all"
foreach depth {1 2} {
  set counts {}
  foreach cell $cells {
    set unit {}
    set found 0
    foreach part [lrange [split [get_full_name $cell] ./] 0 end-1] {
      lappend unit $part
      if {[string match u_* $part] && [incr found] == $depth} {
        break
      }
    }
    set unit [expr {[llength $unit] ? [regsub -all {\[[0-9]+\]} [join $unit .] {[*]}] : "(top)"}]
    dict incr counts $unit
  }
  puts $report ""
  puts $report [format "%-48s %8s" "Unit, to instance level $depth" "Cells"]
  foreach unit [lsort -dictionary [dict keys $counts]] {
    puts $report [format "%-48s %8d" $unit [dict get $counts $unit]]
  }
}
close $report
puts "synthesis: cells per unit in $report_dir/synth_units.rpt"

# Shader slice floorplan

source flow/settings.tcl
set_thread_count $threads

# Read the views and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $flow_dir/1_synth.v
link_design $::env(TOP)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Measure the synthesized cells
# Every flip-flop becomes its scan twin at the end of this stage, so the
# difference in area is counted now.
set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set twin_area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
    incr flop_count
  }
}

# Take the frozen outline
# A level whose RTL is not frozen yet gives no die, and its core is sized for
# the target utilization below.
set fixed_area [expr {$cell_area + $scan_area + $macro_area}]
if {[info exists die_width]} {
  set core_width  [format %.3f [expr {$die_width - 2 * $core_margin}]]
  set core_height [format %.3f [expr {$die_height - 2 * $core_margin}]]

  puts "floorplan: standard cells      [format %9.1f $cell_area] um2"
  puts "floorplan: scan swap, $flop_count flops [format %9.1f $scan_area] um2"
  puts "floorplan: macros              [format %9.1f $macro_area] um2"
  puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"
  puts "floorplan: cells and macros fill [format %.1f [expr {100 * $fixed_area / ($core_width * $core_height)}]]% of the core before taps"
} else {
  # Estimate the taps
  # Every row segment gets an endcap at each end: rows beside the banks are
  # cut into the two ends and one channel a pair, and rows beside the north
  # memories into three. Rows above the banks also get a tap every two tap
  # distances.
  set bank_count [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $bank_master]]
  set tap_master [$db findMaster $tap_cell]
  set tap_area   [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
  set row_height [expr {double([$tap_master getHeight]) / $dbu}]
  set bank_height  [expr {double([[$db findMaster $bank_master] getHeight]) / $dbu}]
  set north_height [expr {max([[$db findMaster $staging_master] getHeight], [[$db findMaster $program_master] getHeight]) / double($dbu)}]
  set bank_rows  [expr {($bank_height + $macro_halo) / $row_height}]
  set north_rows [expr {($north_height + $macro_halo) / $row_height}]
  proc tap_estimate {core_width core_height} {
    global row_height bank_rows north_rows tap_distance tap_area bank_count
    set rows [expr {$core_height / $row_height}]
    set bank_segments [expr {$bank_count / 2 + 2}]
    set segments [expr {$bank_rows * $bank_segments + $north_rows * 3 + ($rows - $bank_rows - $north_rows)}]
    set taps [expr {($rows - $bank_rows) * $core_width / (2.0 * $tap_distance)}]
    return [expr {(2 * $segments + $taps) * $tap_area}]
  }

  # Size the core for the target utilization
  # The tap estimate depends on the core, so the size is settled in a few
  # rounds. The height is rounded to whole rows and the width to sites.
  set core_area [expr {$fixed_area / $target_util}]
  for {set round 0} {$round < 4} {incr round} {
    set core_height [expr {sqrt($core_area / $aspect_ratio)}]
    set core_width  [expr {$core_height * $aspect_ratio}]
    set taps_area   [tap_estimate $core_width $core_height]
    set core_area   [expr {($fixed_area + $taps_area) / $target_util}]
  }
  set core_height [format %.3f [expr {round(sqrt($core_area / $aspect_ratio) / $size_step_y) * $size_step_y}]]
  set core_width  [format %.3f [expr {round($core_height * $aspect_ratio / $size_step_x) * $size_step_x}]]
  set die_width   [format %.3f [expr {$core_width + 2 * $core_margin}]]
  set die_height  [format %.3f [expr {$core_height + 2 * $core_margin}]]

  puts "floorplan: standard cells      [format %9.1f $cell_area] um2"
  puts "floorplan: scan swap, $flop_count flops [format %9.1f $scan_area] um2"
  puts "floorplan: taps (estimate)     [format %9.1f $taps_area] um2"
  puts "floorplan: macros              [format %9.1f $macro_area] um2"
  puts "floorplan: core at [expr {round($target_util * 100)}]%           [format %9.1f $core_area] um2"
  puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"
}

# Make the die, rows and tracks
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [format %.3f [expr {$core_margin + $core_width}]]
set core_y1 [format %.3f [expr {$core_margin + $core_height}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Place the memories
source flow/macros.tcl

# Place the pins
source flow/pins.tcl

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source flow/pdn.tcl

# Swap in the scan flip-flops
source flow/scan_swap.tcl

# Put the clock gates' test enables on scan_en
source flow/clock_gate_test.tcl

# Report the floorplan
set placed_area 0.0
set tap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $tap_cell} {
    incr tap_count
  }
}
set core_box [$block getCoreArea]
set core_area [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
puts "floorplan: $tap_count taps, utilization [format %.1f [expr {100 * $placed_area / $core_area}]]% of [format %.1f $core_area] um2"
report_design_area

# Save the stage
write_db $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def

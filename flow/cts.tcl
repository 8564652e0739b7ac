# Shader slice clock tree

source flow/settings.tcl
set_thread_count $threads

# Read the placement
source flow/corners.tcl
read_db $flow_dir/3_place.odb
source flow/timing.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Take the memories off the clock
# The tree builder would give the memories a tree of their own, clocked well
# ahead of the registers, so their clock pins are hung on the register tree
# once it is built.
set clock_net [[$block findBTerm clk] getNet]
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend memory_pins $iterm
  }
}
foreach iterm $memory_pins {
  $iterm disconnect
}
puts "cts: [llength $memory_pins] memory clock pins taken off clk"

# Place each clock gate by its sinks
# A gate stands at the middle of the registers and gates that it clocks. An
# inferred gate whose sinks spread over more than gate_clone_spread is split
# in two along the longer side, each copy with the same enable and test
# enable, so that neither drives a branch across the die.
proc gate_sinks {gate} {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc sink_box {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end] \
    [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set clones 0
set moved 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm GCLK] getNet] eq "NULL"} {
    continue
  }
  set sinks [gate_sinks $gate]
  if {[llength $sinks] == 0} {
    continue
  }
  lassign [sink_box $sinks] x0 y0 x1 y1 x y
  set spread [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
  if {[string match {*clockgate$*} [$gate getName]] && $spread > $gate_clone_spread && [llength $sinks] >= 2 * $gate_clone_least} {
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? "xCenter" : "yCenter"}]
    set order [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [[[$iterm getInst] getBBox] $axis]}]]
    set half [lmap entry [lrange $order [expr {[llength $order] / 2}] end] {lindex $entry 0}]
    regsub -all {[^A-Za-z0-9]+} [$gate getName] _ name
    set clone [odb::dbInst_create $block [$gate getMaster] ${name}_clone]
    set net [odb::dbNet_create $block ${name}_clone_gclk]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    foreach iterm $half {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [sink_box $half] - - - - clone_x clone_y
    $clone setLocation $clone_x $clone_y
    $clone setPlacementStatus PLACED
    lassign [sink_box [gate_sinks $gate]] - - - - x y
    incr clones
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr moved
}
puts "cts: $moved clock gates placed by their sinks, $clones split in two"
detailed_placement

# Buffer the registers of each clock gate
# The registers of each gated net get one buffer in their middle.
proc buffer_gated_registers {buffer_prefix net_prefix} {
  set buffered 0
  foreach inst [$::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$gated getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend loads [sta::db_to_sta_pin $iterm]
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + [$box xCenter]}]
        set sum_y [expr {$sum_y + [$box yCenter]}]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set count [llength $loads]
    insert_buffer -buffer_cell $::gate_leaf_buffer -load_pins $loads \
      -location [list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]] \
      -buffer_name ${buffer_prefix}_$buffered -net_name ${net_prefix}_$buffered
    incr buffered
  }
  return $buffered
}

# Give every clock gate its leaf buffer before the tree
# Where a gate's registers fit one cluster, the tree builder drives them
# from the gate and balances them there, and the buffer added below the gate
# afterwards makes them one buffer late. A level that sets
# gate_leaves_before_tree buffers every gated net first, so that the builder
# balances the gated branches with their buffer.
if {$gate_leaves_before_tree} {
  puts "cts: [buffer_gated_registers clkbuf_gate_leaf clknet_gate_leaf] gated nets buffered before the tree"
  detailed_placement
}

# Build the tree
# Clock gates are not copied, so that every wave slot and lane keeps its own
# gate beside its registers.
set_dont_use $slvt_cells
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -no_gate_clones

# Hang the memories on the register tree
# Each memory clock pin gets a buffer of its own beside it, fed from the net
# memory_clock_levels above the nearest leaf that clocks flip-flops (two by
# default). A memory clock pin
# loads 25 fF, so joining a leaf net directly would make that leaf and the
# memory late, and a buffer one level above the leaf clocked the memories up
# to 64 ps after the registers' median. Leaves that drive only clock gates are
# passed over, because the tree reaches them early.
proc leaf_nets {net} {
  set leaves {}
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set drives_registers 1
    } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$output getNet]]
        }
      }
    }
  }
  if {$drives_registers} {
    lappend leaves $net
  }
  return $leaves
}

set leaves {}
foreach net [leaf_nets $clock_net] {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + [$box xCenter]}]
      set sum_y [expr {$sum_y + [$box yCenter]}]
      incr count
    }
  }
  lappend leaves [list $net [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set memories {}
foreach iterm $memory_pins {
  dict lappend memories [$iterm getInst] $iterm
}
set buffer_master [[ord::get_db] findMaster $memory_clock_buffer]
dict for {memory pins} $memories {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  set parent [[$leaf_driver findITerm A] getNet]
  for {set level 1} {$level < $memory_clock_levels} {incr level} {
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set parent [[[$iterm getInst] findITerm A] getNet]
        break
      }
    }
  }

  # Give each clock pin its own buffer, just outside the pin edge
  # One buffer for both pins of a register file drove a long wire between
  # them and took 80 ps at SS.
  set box [$memory getBBox]
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    regsub -all {[^A-Za-z0-9]+} "[$memory getName]_[[$iterm getMTerm] getName]" _ name
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$name]
    set net [odb::dbNet_create $block clknet_memory_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    if {$pin_x < [$box xCenter]} {
      set x [expr {[$box xMin] - round(($macro_halo + 1.0) * $dbu) - [$buffer_master getWidth]}]
    } else {
      set x [expr {[$box xMax] + round(($macro_halo + 1.0) * $dbu)}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
  }
  puts "cts: [$memory getName] on [llength $pins] clock buffers, fed from [$parent getName] above [$best getName]"
}

# Buffer the gated nets that the tree left bare
# The tree builder leaves some nets behind clock gates with no buffer, and
# sign-off counts a register hung straight on a gate as a clock with no tree.
puts "cts: [buffer_gated_registers clkbuf_gate clknet_gate] bare gated nets buffered"

# Build the leaves in RVT
# The buffers that drive registers are most of the tree's leakage in LVT,
# and RVT costs them a few ps each, which the insertion delay target has
# room for. The trunk stays LVT.
set leaf_swaps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF*_ASAP7_75t_L $master] || ![string match clk* [$inst getName]]} {
    continue
  }
  set drives_registers 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$load isSequential] && ![string match ICG* [$load getName]]} {
      set drives_registers 1
    }
  }
  if {$drives_registers} {
    $inst swapMaster [[ord::get_db] findMaster [string map {_ASAP7_75t_L _ASAP7_75t_R} $master]]
    incr leaf_swaps
  }
}
puts "cts: $leaf_swaps leaf buffers in RVT"

# Delay the whole tree
# A level whose port groups must meet another level's mean insertion delays
# can take its tree later by cells in front of the root buffer, which move
# every sink alike and leave the skew as built. They stand beside the root
# buffer, so that the pin still drives the long wire and each cell adds only
# its own delay.
set root_delays 0
foreach cell $clock_root_delay {
  set root_box [[[lindex [$clock_net getITerms] 0] getInst] getBBox]
  set root_x [expr {[$root_box xCenter] / double($dbu)}]
  set root_y [expr {[$root_box yCenter] / double($dbu)}]
  insert_buffer -buffer_cell $cell -net [$clock_net getName] -location [list $root_x $root_y] \
    -buffer_name clkbuf_root_delay_$root_delays -net_name clknet_root_delay_$root_delays
  incr root_delays
}
puts "cts: $root_delays delay cells at the clk root"

# Legalize the memory, gate and root buffers
detailed_placement

# Time the tree
# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
report_clock_latency -clock clk -scenes ss
report_clock_skew -clock clk -scenes ss

# Clock the port registers against the mean
source flow/port_clocking.tcl
read_constraints

# Reorder the scan chains by leaf
# A hop between two leaves needs a hold buffer about a third of the time, a
# hop within one leaf almost never.
source flow/scan_reorder.tcl

# Repair slew and load
repair_design

# Repair setup at SS
# SLVT stays barred unless the level's settings free it for repair, and the
# tree never has it. Without -few_cells the repair sizes every cell for slack
# and area before detailed routing, on paths that met too, which swapped
# thousands of cells to another threshold voltage for a few failing ends.
if {$repair_slvt} {
  unset_dont_use $slvt_cells
}
repair_timing -setup -setup_margin $setup_margin -few_cells
if {$repair_slvt} {
  set_dont_use $slvt_cells
}

# Give spare slack back as leakage
# Cells off the critical paths move from LVT to RVT or shrink, down to the
# setup margin.
repair_timing -recover_power 100 -setup_margin $setup_margin

# Pad the port paths with delay cells
# A level whose input captures are clocked less early (port_clock_levels)
# makes up their port hold with delay cells in front of each capture's data
# pin, one size larger at a time and a second cell after the largest, while
# the worst port path into the pin misses the hold margin. The delay cells are
# freed for this step alone, since on the internal paths hold repair's own
# buffers cost less setup at SS.
proc port_hold_slack {pin} {
  set slack 1e30
  foreach path_end [find_timing_paths -from $::port_inputs -to $pin -path_delay min] {
    set slack [expr {min($slack, [get_property $path_end slack])}]
  }
  return $slack
}
if {[llength $port_hold_cells]} {
  unset_dont_use [get_lib_cells $port_hold_cells]
  set padded 0
  set delay_cells 0
  set short 0
  foreach pin [get_fanout -from $port_inputs -endpoints_only] {
    set data [sta::sta_to_db_pin $pin]
    if {$data eq "NULL" || [[$data getMTerm] getName] ne "D" || ![[[$data getInst] getMaster] isSequential]} {
      continue
    }
    set depth 0
    set size 0
    set cell ""
    while {[port_hold_slack $pin] < $hold_margin} {
      if {[get_property $pin slack_max] < $setup_margin + $port_hold_setup_room} {
        incr short
        break
      }
      if {$cell ne "" && $size < [llength $port_hold_cells] - 1} {
        incr size
        $cell swapMaster [[ord::get_db] findMaster [lindex $port_hold_cells $size]]
      } elseif {$depth < $port_hold_depth} {
        set inst [insert_buffer -buffer_cell [lindex $port_hold_cells 0] -load_pins [list $pin] \
          -buffer_name porthold -net_name porthold]
        set cell [$block findInst [get_full_name $inst]]
        set size 0
        incr depth
        incr delay_cells
      } else {
        incr short
        break
      }
    }
    if {$depth} {
      incr padded
    }
  }
  set_dont_use [get_lib_cells $port_hold_cells]
  puts "cts: $delay_cells delay cells on $padded port captures, $short left to hold repair"
}

# Repair hold at SS and FF
# Hold buffers can land on nets into the memories, whose inputs load 5 fF
# each, so slew and load are repaired once more behind them.
repair_timing -hold -hold_margin $hold_margin
repair_design

# Legalize
detailed_placement
check_placement

# Count SLVT cells
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cell_count
  if {[string match $slvt_cells [$master getName]]} {
    incr slvt_count
  }
}
set slvt_share [expr {double($slvt_count) / $cell_count}]
puts "cts: $slvt_count SLVT cells of $cell_count, [format %.1f [expr {100 * $slvt_share}]]% (limit [expr {round(100 * $slvt_limit)}]%)"

# Report timing at both corners
estimate_parasitics -placement
report_clock_latency -clock clk -scenes ss
report_clock_skew -clock clk -scenes ss
foreach corner {ss ff} {
  puts "cts: $corner setup WNS [format %.1f [mode_slack max $corner]] TNS [format %.1f [mode_tns max $corner]], hold WNS [format %.1f [mode_slack min $corner]] TNS [format %.1f [mode_tns min $corner]] ps"
}
report_design_area
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -corner ss > $report_dir/4_cts_setup_endpoints.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -corner ss -fields {slew capacitance fanout} > $report_dir/4_cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -corner ff -fields {slew capacitance fanout} > $report_dir/4_cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_cts_electrical.rpt
report_cts -out_file $report_dir/4_cts_tree.rpt

# Save the stage
write_db $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def

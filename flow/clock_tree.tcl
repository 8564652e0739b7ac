# Clock tree measurement

source flow/settings.tcl
set_thread_count $threads

# Take the limits, which the command line may tighten
set latency_limit $clock_max_latency
set skew_limit    $clock_skew_limit
if {[info exists ::env(CLOCK_LATENCY_LIMIT)] && $::env(CLOCK_LATENCY_LIMIT) ne ""} {
  set latency_limit $::env(CLOCK_LATENCY_LIMIT)
}
if {[info exists ::env(CLOCK_SKEW_LIMIT)] && $::env(CLOCK_SKEW_LIMIT) ne ""} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT)
}
set stage 6_final
if {[info exists ::env(CLOCK_TREE_REPORT_DIR)] && $::env(CLOCK_TREE_REPORT_DIR) ne ""} {
  set report_dir $::env(CLOCK_TREE_REPORT_DIR)
  file mkdir $report_dir
}
if {[info exists ::env(CLOCK_STAGE)] && $::env(CLOCK_STAGE) ne ""} {
  set stage $::env(CLOCK_STAGE)
}

# Read the layout at SS
# Only the slow libraries are read, so every arrival below is the SS one.
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $flow_dir/$stage.odb
source flow/timing.tcl
set ::clock_tree_built 1
read_constraints
set spef $flow_dir/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ($stage.spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "clock tree: $stage at SS, parasitics $parasitics"

# Break one gated branch for the self-test
# CLOCK_TREE_BREAK takes the buffers off the first inferred clock gate's
# branch and hangs its registers on the gate, which the check must find.
set block [ord::get_db_block]
if {[info exists ::env(CLOCK_TREE_BREAK)] && $::env(CLOCK_TREE_BREAK)} {
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match {*clockgate$*} [$inst getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      foreach iterm [$gated getITerms] {
        set buffer [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$buffer getMaster] getName]]} {
          foreach load [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$load isInputSignal]} {
              $load disconnect
              $load connect $gated
            }
          }
        }
      }
      puts "clock tree: self-test, the branch of [$inst getName] has lost its buffers"
      break
    }
  }
}

# Collect the sinks of clk
# The clock gates are left out, because they are no registers. The memories'
# clock pins are added by hand, because latency reports leave them out.
set sinks {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {![string match ICG* $cell]} {
    lappend sinks $pin
  }
}
set register_count [llength $sinks]
set memory_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
      lappend sinks $pin
      incr memory_count
    }
  }
}
puts "clock tree: $register_count register and $memory_count memory clock pins on clk"

# Measure insertion delay and skew
# The insertion delay is the late arrival of the rising edge, OCV derate
# included; the skew is the spread of those arrivals. The input captures that
# the tree stage clocks early on purpose, on their own leaf buffers, count in
# the insertion delay and are reported apart from the skew.
set earliest ""
set latest ""
set captures {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [string match clknet_port_* [$net getName]]} {
    lappend captures $arrival
    continue
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
}
set latency [lindex $latest 0]
set skew    [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set latency_pass [expr {$latency <= $latency_limit}]
set skew_pass    [expr {$skew <= $skew_limit}]

# Write the tree report
set report [open $report_dir/clock_tree.rpt w]
puts $report "Clock tree of clk at SS, $stage, parasitics $parasitics"
puts $report "Sinks: $register_count registers, $memory_count memory clock pins"
puts $report ""
puts $report [format "%-18s %10s %10s %6s  %s" Figure Measured Limit Result Pin]
puts $report [format "%-18s %10.1f %10.1f %6s  %s" "Insertion delay" $latency $latency_limit \
  [expr {$latency_pass ? "pass" : "FAIL"}] [lindex $latest 1]]
puts $report [format "%-18s %10.1f %10.1f %6s  %s" "Skew" $skew $skew_limit \
  [expr {$skew_pass ? "pass" : "FAIL"}] "[lindex $earliest 1] (earliest)"]
if {[llength $captures]} {
  set captures [lsort -real $captures]
  puts $report [format "%-18s %10s %10s %6s  %s" "Input captures" \
    [format %.1f-%.1f [lindex $captures 0] [lindex $captures end]] - - \
    "[llength $captures] registers clocked early on purpose, not in the skew"]
}
puts $report ""
puts $report "Times in ps, late rising-edge arrival with the OCV derate."
close $report
puts "clock tree: insertion delay [format %.1f $latency] ps (limit $latency_limit), [lindex $latest 1]"
puts "clock tree: skew [format %.1f $skew] ps (limit $skew_limit), earliest [lindex $earliest 1]"

# Measure the clock gates' distance to their registers
# Buffers below a gate are passed through, and the distance is taken from
# the gate to the middle of the registers that it clocks.
proc gated_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      lappend registers {*}[gated_registers [[$inst findITerm Y] getNet]]
    } else {
      lappend registers $inst
    }
  }
  return $registers
}
set dbu [[ord::get_db_block] getDefUnits]
set report [open $report_dir/clock_tree.rpt a]
puts $report ""
puts $report [format "%-44s %9s %12s" "Clock gate" Registers "Distance um"]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set registers [gated_registers [[$inst findITerm GCLK] getNet]]
  set sum_x 0.0
  set sum_y 0.0
  foreach register $registers {
    set box [$register getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
  }
  set box [$inst getBBox]
  set count [llength $registers]
  if {$count == 0} {
    puts $report [format "%-44s %9d %12s" [string map {\\ {}} [$inst getName]] 0 -]
    continue
  }
  set distance [expr {(abs($sum_x / $count - [$box xCenter]) + abs($sum_y / $count - [$box yCenter])) / $dbu}]
  puts $report [format "%-44s %9d %12.1f" [string map {\\ {}} [$inst getName]] $count $distance]
}
close $report

# Find gated clocks with no tree
# A register clock pin must hang on a buffer of the tree. One driven straight
# by a clock gate or a port has no tree, which sign-off fails.
set untreed {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver "port"
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [[[$other getInst] getMaster] getName]
    }
  }
  if {![string match BUF* $driver] && ![string match INV* $driver]} {
    dict lappend untreed [$net getName] [get_full_name $pin]
  }
}
set report [open $report_dir/clock_tree.rpt a]
puts $report ""
puts $report "Clock nets that reach registers with no buffer: [dict size $untreed]"
dict for {net pins} $untreed {
  puts $report [format "  %-44s %4d registers, such as %s" [string map {\\ {}} $net] [llength $pins] [lindex $pins 0]]
}
close $report
set tree_pass [expr {[dict size $untreed] == 0}]
puts "clock tree: [dict size $untreed] clock nets reach registers with no buffer"

# Fail on a miss
if {!$latency_pass || !$skew_pass || !$tree_pass} {
  puts "clock tree: FAIL, see $report_dir/clock_tree.rpt"
  exit 1
}
puts "clock tree: pass"

# Clock tree measurement

source flow/settings.tcl
set_thread_count $threads

# Take the limits, which the command line may tighten
# An empty limit is reported and not held.
proc clock_limit {variable setting} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $setting
}
set latency_limit  [clock_limit CLOCK_LATENCY_LIMIT $clock_max_latency]
set skew_limit     [clock_limit CLOCK_SKEW_LIMIT $clock_skew_limit]
set balanced_limit [clock_limit CLOCK_BALANCED_SKEW_LIMIT $clock_balanced_skew_limit]
set advance_limit  [clock_limit CLOCK_CAPTURE_ADVANCE_LIMIT $clock_capture_advance_limit]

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

# Clock the early captures earlier for the self-test
# CLOCK_TREE_EARLY feeds each leaf buffer of the early input captures from the
# net that many levels above its own, which the skew over all sinks or the
# capture advance must find.
if {[info exists ::env(CLOCK_TREE_EARLY)] && $::env(CLOCK_TREE_EARLY) > 0} {
  set raised 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_port_* [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    for {set level 0} {$level < $::env(CLOCK_TREE_EARLY)} {incr level} {
      set upper ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
          set upper [[[$iterm getInst] findITerm A] getNet]
        }
      }
      if {$upper eq "" || $upper eq "NULL"} {
        break
      }
      set net $upper
    }
    if {$net ne [$input getNet]} {
      $input disconnect
      $input connect $net
      incr raised
    }
  }
  puts "clock tree: self-test, $raised leaf buffers of early captures fed $::env(CLOCK_TREE_EARLY) levels further up"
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
# included. The input captures that the tree stage clocks early on purpose
# hang on leaf buffers of their own (clknet_port_*). The skew is taken over
# the other sinks, the balanced ones, and again over every sink, and the
# captures' lead on the earliest balanced sink is their advance.
proc keep_extreme {name compare arrival pin} {
  upvar $name extreme
  if {$extreme eq "" || [::tcl::mathop::$compare $arrival [lindex $extreme 0]]} {
    set extreme [list $arrival [get_full_name $pin]]
  }
}
set latest ""
set balanced_earliest ""
set balanced_latest ""
set capture_earliest ""
set captures {}
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  keep_extreme latest > $arrival $pin
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [string match clknet_port_* [$net getName]]} {
    lappend captures $arrival
    keep_extreme capture_earliest < $arrival $pin
  } else {
    keep_extreme balanced_earliest < $arrival $pin
    keep_extreme balanced_latest > $arrival $pin
  }
}
set latency       [lindex $latest 0]
set balanced_skew [expr {[lindex $balanced_latest 0] - [lindex $balanced_earliest 0]}]
set earliest      $balanced_earliest
set advance       0.0
if {[llength $captures]} {
  set advance [expr {[lindex $balanced_earliest 0] - [lindex $capture_earliest 0]}]
  if {$advance > 0} {
    set earliest $capture_earliest
  }
}
set skew [expr {$latency - [lindex $earliest 0]}]

# Judge each figure
proc judge {measured limit} {
  if {$limit eq ""} {
    return "-"
  }
  expr {$measured <= $limit ? "pass" : "FAIL"}
}
set figures [list \
  "Insertion delay"  $latency       $latency_limit  [lindex $latest 1] \
  "Skew, all sinks"  $skew          $skew_limit     "[lindex $earliest 1] (earliest)" \
  "Skew, balanced"   $balanced_skew $balanced_limit "[lindex $balanced_earliest 1] (earliest)" \
  "Capture advance"  $advance       $advance_limit  [expr {[llength $captures] ? [lindex $capture_earliest 1] : "no early captures"}]]

# Write the tree report
set report [open $report_dir/clock_tree.rpt w]
puts $report "Clock tree of clk at SS, $stage, parasitics $parasitics"
puts $report "Sinks: $register_count registers, $memory_count memory clock pins"
puts $report ""
puts $report [format "%-18s %10s %10s %6s  %s" Figure Measured Limit Result Pin]
set figure_pass 1
foreach {figure measured limit pin} $figures {
  set result [judge $measured $limit]
  if {$result eq "FAIL"} {
    set figure_pass 0
  }
  puts $report [format "%-18s %10.1f %10s %6s  %s" $figure $measured \
    [expr {$limit eq "" ? "-" : [format %.1f $limit]}] $result $pin]
  puts "clock tree: [string tolower $figure] [format %.1f $measured] ps, limit [expr {$limit eq "" ? "none" : $limit}], $result, $pin"
}
if {[llength $captures]} {
  set captures [lsort -real $captures]
  puts $report [format "%-18s %10s %10s %6s  %s" "Input captures" \
    [format %.1f-%.1f [lindex $captures 0] [lindex $captures end]] - - \
    "[llength $captures] registers clocked early on purpose"]
}
puts $report ""
puts $report "Times in ps, late rising-edge arrival with the OCV derate."
close $report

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
if {!$figure_pass || !$tree_pass} {
  puts "clock tree: FAIL, see $report_dir/clock_tree.rpt"
  exit 1
}
puts "clock tree: pass"

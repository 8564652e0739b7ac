# Scan chain reorder by clock leaf

set chain_count [expr {$core_chains + 1}]

# Cells that a chain may pass
# Placement can drive a flop's functional load through a clock inverter as
# well as a plain one, and the chain can pass either.
proc scan_reorder_inverter {master} {
  expr {[string match INV* $master] || [string match CKINV* $master]}
}
proc scan_reorder_passes {master} {
  expr {[string match BUF* $master] || [scan_reorder_inverter $master]}
}

# Trace a net forward through buffers and inverters
# Each end is a scan input or a scan output port, with the inverters passed.
# Other ports are left out, because the last flop of a chain can also drive
# a functional output.
proc scan_reorder_ends {net {inversions 0}} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[scan_reorder_passes $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend ends {*}[scan_reorder_ends [$output getNet] [expr {$inversions + [scan_reorder_inverter $master]}]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend ends [list iterm $iterm $inversions]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend ends [list bterm $bterm $inversions]
    }
  }
  return $ends
}

# Follow one chain from scan_in to scan_out
# The result is {ok FLOPS} or {fault TEXT}.
proc scan_reorder_trace {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set seen [dict create]
  while {1} {
    if {$net eq "NULL"} {
      return [list fault "chain $chain is broken after [llength $order] flops"]
    }
    set inputs {}
    set ports {}
    foreach end [scan_reorder_ends $net] {
      lassign $end kind object inversions
      if {$inversions % 2} {
        return [list fault "chain $chain passes an odd number of inverters after [llength $order] flops"]
      }
      if {$kind eq "bterm"} {
        lappend ports [$object getName]
      } else {
        lappend inputs $object
      }
    }
    if {[llength $inputs] == 0} {
      if {$ports ne [list "scan_out\[$chain\]"]} {
        return [list fault "chain $chain ends at '$ports' after [llength $order] flops, not at scan_out\[$chain\]"]
      }
      return [list ok $order]
    }
    if {[llength $inputs] > 1 || [llength $ports] > 0} {
      return [list fault "chain $chain forks after [llength $order] flops"]
    }
    set inst [[lindex $inputs 0] getInst]
    if {[dict exists $seen $inst]} {
      return [list fault "chain $chain passes [$inst getName] twice"]
    }
    dict set seen $inst 1
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
}

# Count hops between flops of different leaves, and their length in um
proc scan_reorder_hops {chains dbu} {
  set crossings 0
  set length 0.0
  foreach order $chains {
    set previous ""
    foreach inst $order {
      if {$previous ne ""} {
        if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
          incr crossings
        }
        set from [$previous getBBox]
        set to [$inst getBBox]
        set length [expr {$length + double(abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter])) / $dbu}]
      }
      set previous $inst
    }
  }
  return [list $crossings $length]
}

# Find the clock port above a clock pin
proc scan_reorder_clock {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set next [$input getNet]
          }
        }
        break
      }
    }
    set net $next
  }
  return ""
}

# Read the chains as stitched
set old_file [open $flow_dir/scan_chains.txt]
set header {}
set file_lengths [lrepeat $chain_count 0]
while {[gets $old_file line] >= 0} {
  if {[string match #* $line]} {
    lappend header $line
  } elseif {[llength $line] == 4} {
    lset file_lengths [lindex $line 0] [expr {[lindex $file_lengths [lindex $line 0]] + 1}]
  }
}
close $old_file

set old_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [scan_reorder_trace $block $chain] status order
  if {$status ne "ok"} {
    puts "scan reorder: FAIL as stitched, $order"
    exit 1
  }
  if {[llength $order] != [lindex $file_lengths $chain]} {
    puts "scan reorder: FAIL as stitched, chain $chain has [llength $order] flops in the database and [lindex $file_lengths $chain] in scan_chains.txt"
    exit 1
  }
  lappend old_chains $order
}
lassign [scan_reorder_hops $old_chains $dbu] old_crossings old_length
puts "scan reorder: [llength [concat {*}$old_chains]] flops on $chain_count chains, $old_crossings hops across leaves, [format %.0f $old_length] um of hops"

# Note where each chain meets its ports
# The first scan input stays on the net from scan_in. The pin that leads to
# scan_out alone, the port or the input of its buffers, moves to the new last
# flop.
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [lindex $old_chains $chain end]
  lappend heads [[[lindex $old_chains $chain 0] findITerm SI] getNet]
  set tail [$block findBTerm "scan_out\[$chain\]"]
  while {1} {
    set net [$tail getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq $last} {
      break
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2 || ![string match BUF* [[$driver getMaster] getName]]} {
      puts "scan reorder: FAIL scan_out\[$chain\] is not reached from [$last getName] by buffers alone"
      exit 1
    }
    set tail [$driver findITerm A]
  }
  lappend tails $tail
}

# Share the leaves of each clock domain out to its chains
# A leaf is ranked by the mean stitched position of its flops, and the ranked
# flops are cut into the stitched lengths. The stitched order is a U through
# each strip, so every chain keeps its strip and its ports, and only the
# leaves at a cut are split between two chains.
set members {}
foreach chains [list [lrange $old_chains 0 [expr {$core_chains - 1}]] [lrange $old_chains $core_chains end]] {
  set by_leaf [dict create]
  set position 0
  foreach inst [concat {*}$chains] {
    dict lappend by_leaf [[$inst findITerm CLK] getNet] [list $inst $position]
    incr position
  }
  set ranked {}
  dict for {leaf entries} $by_leaf {
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    lappend ranked [list [expr {$sum / [llength $entries]}] $entries]
  }
  set flops {}
  foreach leaf [lsort -real -index 0 $ranked] {
    foreach entry [lsort -integer -index 1 [lindex $leaf 1]] {
      lappend flops [lindex $entry 0]
    }
  }
  set first 0
  foreach old_order $chains {
    lappend members [lrange $flops $first [expr {$first + [llength $old_order] - 1}]]
    incr first [llength $old_order]
  }
  puts "scan reorder: [dict size $by_leaf] leaves on [llength $chains] chains"
}

# Walk each chain leaf by leaf
# From the stitched first flop, the walk goes to the leaf whose bounding box
# is nearest and takes its flops nearest first. Taking the leaves in ranked
# order instead doubled the scan wire, because the leaves overlap.
set new_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set leaves [dict create]
  foreach inst [lindex $members $chain] {
    set box [$inst getBBox]
    dict lappend leaves [[$inst findITerm CLK] getNet] [list $inst [$box xCenter] [$box yCenter]]
  }
  set boxes [dict create]
  dict for {leaf entries} $leaves {
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    dict set boxes $leaf [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  set box [[lindex $old_chains $chain 0] getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set order {}
  while {[dict size $boxes] > 0} {
    set best ""
    set best_distance ""
    dict for {leaf bounds} $boxes {
      lassign $bounds x0 y0 x1 y1
      set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set boxes [dict remove $boxes $best]
    set entries [dict get $leaves $best]
    while {[llength $entries] > 0} {
      set index 0
      set nearest ""
      for {set i 0} {$i < [llength $entries]} {incr i} {
        lassign [lindex $entries $i] inst flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set index $i
          set nearest $distance
        }
      }
      lassign [lindex $entries $index] inst x y
      lappend order $inst
      set entries [lreplace $entries $index $index]
    }
  }

  # Keep synchronizer first stages off the chain end
  # The last flop that is none is moved to the end.
  for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
    if {![string match $sync_first_stage [[lindex $order $tail] getName]]} {
      break
    }
  }
  lappend new_chains [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
}

# Take every scan input off its net
set old_nets [dict create]
foreach order $old_chains {
  foreach inst $order {
    set iterm [$inst findITerm SI]
    dict set old_nets [$iterm getNet] 1
    $iterm disconnect
  }
}

# Stitch the new order
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set source [lindex $heads $chain]
  set position 0
  foreach inst [lindex $new_chains $chain] {
    [$inst findITerm SI] connect $source
    set output [$inst findITerm QN]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $source
    }
    incr position
  }
  set tail [lindex $tails $chain]
  if {[$tail getNet] ne $source} {
    $tail disconnect
    $tail connect $source
  }
}

# Remove buffers and inverters left with no load
# Placement's repair put some scan inputs behind buffers or inverter pairs,
# and those that fed only a scan input now drive nothing.
set removed 0
set pending [dict keys $old_nets]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads [llength [$net getBTerms]]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {![scan_reorder_passes $master]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend pending $input
  }
}
puts "scan reorder: $removed buffers and inverters removed from old hops"

# Check the chains in the database
set faults {}
set chains {}
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [scan_reorder_trace $block $chain] status order
  if {$status ne "ok"} {
    lappend faults $order
    lappend chains {}
    continue
  }
  lappend chains $order
  if {[llength $order] != [llength [lindex $old_chains $chain]]} {
    lappend faults "chain $chain has [llength $order] flops, [llength [lindex $old_chains $chain]] before"
  }
  if {[string match $sync_first_stage [[lindex $order end] getName]]} {
    lappend faults "chain $chain ends on [[lindex $order end] getName]"
  }
  set clock [expr {$chain < $core_chains ? "clk" : "ring_clk"}]
  foreach inst $order {
    dict incr on_chain $inst
    if {[scan_reorder_clock [$inst findITerm CLK]] ne $clock} {
      lappend faults "chain $chain holds [$inst getName], which is not on $clock"
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $on_chain $inst]} {
    lappend faults "[$inst getName] is on no chain"
  } elseif {[dict get $on_chain $inst] > 1} {
    lappend faults "[$inst getName] is on [dict get $on_chain $inst] chains"
  }
}
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "scan reorder: FAIL $fault"
  }
  puts "scan reorder: [llength $faults] faults"
  exit 1
}
lassign [scan_reorder_hops $chains $dbu] new_crossings new_length
puts "scan reorder: [dict size $on_chain] flops, each on one chain from scan_in to scan_out, lengths kept"
puts "scan reorder: $new_crossings hops across leaves (before $old_crossings), [format %.0f $new_length] um of hops (before [format %.0f $old_length])"

# Write the chain file from the database
set report [open $flow_dir/scan_chains.txt w]
foreach line $header {
  if {![string match "# Hops across clock leaves*" $line]} {
    puts $report $line
  }
}
puts $report "# Hops across clock leaves: $old_crossings as stitched, $new_crossings after the reorder at the clock tree."
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock [expr {$chain < $core_chains ? "clk" : "ring_clk"}]
  set position 0
  foreach inst [lindex $chains $chain] {
    puts $report "$chain $clock $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
  puts "scan reorder: chain $chain on $clock, $position flops"
}
close $report

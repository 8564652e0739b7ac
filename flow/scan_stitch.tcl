# Scan chain stitching

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Trace a clock pin back to its port
# The trace passes buffers, inverters and clock gates.
proc clock_root {iterm} {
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

# Sort flops into a U through a strip
# The west half of the strip is walked north in bands and the east half
# south, each band in alternating x order, so the chain starts and ends at the
# south edge.
proc serpentine {flops band_height} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach {side direction} [list [lrange $by_x 0 [expr {$half - 1}]] increasing [lrange $by_x $half end] decreasing] {
    set bands {}
    foreach flop $side {
      dict lappend bands [expr {int(floor([lindex $flop 2] / $band_height))}] $flop
    }
    set flip 0
    foreach key [lsort -integer -$direction [dict keys $bands]] {
      set band [lsort -real -index 1 [dict get $bands $key]]
      if {$flip} {
        set band [lreverse $band]
      }
      lappend order {*}$band
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# Collect the scan flip-flops by clock
# Each entry is {instance x y}.
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list $inst [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  set root [clock_root [$inst findITerm CLK]]
  switch $root {
    clk      {lappend core_flops $entry}
    ring_clk {lappend ring_flops $entry}
    default  {error "scan: [$inst getName] is clocked from '$root', not clk or ring_clk"}
  }
}

# Split the core flops into strips, west to east, one a chain
set core_flops [lsort -real -index 1 $core_flops]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last  [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [serpentine [lrange $core_flops $first $last] $scan_band_height]
}
lappend chains [serpentine $ring_flops $scan_band_height]

# Stitch each chain from scan_in to scan_out
# A chain never ends on a synchronizer's first stage: the last flop that is
# none is moved to the end.
set report [open $flow_dir/scan_chains.txt w]
puts $report "# Scan chains of [$block getName]: chain, clock, position from scan_in, instance as named in the netlist"
puts $report "# Each scan flip-flop feeds the next scan input from QN, so a bit is inverted at every stage."
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  for {set tail [expr {[llength $order] - 1}]} {$tail >= 0} {incr tail -1} {
    if {![string match $sync_first_stage [[lindex $order $tail 0] getName]]} {
      break
    }
  }
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
  set clock [expr {$chain < $core_chains ? "clk" : "ring_clk"}]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  if {[$in_port getNet] eq "NULL"} {
    $in_port connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set source [$in_port getNet]

  set position 0
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $source
    puts $report "$chain $clock $position [string map {\\ {}} [$inst getName]]"
    set output [$inst findITerm QN]
    set source [$output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $source
    }
    incr position
  }

  # Remove the tie that held scan_out low, with its port buffer
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next
  }
  $out_port connect $source
  puts "scan: chain $chain on $clock, $position flops"
}
close $report
global_connect

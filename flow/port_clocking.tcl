# Port register clocking

# Find the port registers of clk
# Input captures take a port through logic alone, and output drivers reach a
# port through logic alone. The clock, reset and scan pins are left out.
set skipped_inputs {clk ring_clk rst_n ring_rst_n scan_en scan_in*}
set port_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set skip 0
  foreach pattern $skipped_inputs {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {!$skip} {
    lappend port_inputs $port
  }
}
set port_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend port_outputs $port
  }
}
set clk_registers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {![string match ICG* [get_property $cell ref_name]]} {
    dict set clk_registers [get_full_name $cell] $pin
  }
}

proc port_registers {pins} {
  set names {}
  foreach pin $pins {
    set cell [get_full_name [get_property $pin instance]]
    if {[dict exists $::clk_registers $cell] && $cell ni $names} {
      lappend names $cell
    }
  }
  return $names
}
set captures [port_registers [get_fanout -from $port_inputs -endpoints_only]]
set drivers  [port_registers [get_fanin -to $port_outputs -startpoints_only]]

# Measure clock arrivals at SS
# An arrival is taken midway between early and late, as the port budgets
# take it.
proc clock_arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}
proc mean_arrival {} {
  set sum 0.0
  dict for {name pin} $::clk_registers {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  expr {$sum / [dict size $::clk_registers]}
}

# Give late input captures a leaf buffer of their own
# A buffer of the tree takes 25 to 35 ps at SS whatever its size, so the
# captures of one leaf go on a new buffer beside them that is fed from the net
# port_clock_levels above that leaf. Fed two levels up, they arrive about one
# buffer earlier, and the nets above gain one buffer pin each, not the
# registers' load. The new buffer stands beside the buffer that the same net
# feeds, so that the net above keeps its wire.
proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return ""
}
proc buffer_registers {names} {
  set groups {}
  foreach name $names {
    set clock_pin [sta::sta_to_db_pin [dict get $::clk_registers $name]]
    dict lappend groups [[$clock_pin getNet] getName] $clock_pin
  }
  set block [ord::get_db_block]
  set buffers 0
  set kept 0
  dict for {leaf_name clock_pins} $groups {
    set below [$block findNet $leaf_name]
    set source [driver_input $below]
    for {set level 1} {$level < $::port_clock_levels && $source ne ""} {incr level} {
      set below $source
      set source [driver_input $below]
    }
    if {$source eq ""} {
      incr kept [llength $clock_pins]
      continue
    }
    set loads [llength $clock_pins]
    foreach {limit cell} $::port_clock_buffers {
      if {$loads <= $limit} {
        break
      }
    }
    set sibling ""
    foreach iterm [$below getITerms] {
      if {[$iterm isOutputSignal]} {
        set sibling [$iterm getInst]
      }
    }
    regsub -all {[^A-Za-z0-9]+} $leaf_name _ name
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkbuf_port_$name]
    set net [odb::dbNet_create $block clknet_port_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach clock_pin $clock_pins {
      $clock_pin disconnect
      $clock_pin connect $net
    }
    $buffer setLocation {*}[$sibling getLocation]
    $buffer setPlacementStatus PLACED
    incr buffers
  }
  puts "port clocking: [expr {[llength $names] - $kept}] input captures on $buffers new leaf buffers, $kept kept"
}

# Report the port registers against the mean
proc report_port_clocking {label} {
  set mean [mean_arrival]
  foreach {group names} [list "input captures" $::early_captures "output drivers" $::drivers] {
    set offsets {}
    foreach name $names {
      lappend offsets [expr {[clock_arrival [dict get $::clk_registers $name]] - $mean}]
    }
    set offsets [lsort -real $offsets]
    puts [format "port clocking: %s, %d %s from %+.1f to %+.1f ps of the mean arrival %.1f ps" \
      $label [llength $names] $group [lindex $offsets 0] [lindex $offsets end] $mean]
  }
}

# Clock the input captures early
# An input capture clocked after the mean loses hold on the port path ps for
# ps. Output drivers stay on the tree's own leaves, since an earlier clock
# would take their output hold away. A register that also drives an output
# counts as a driver, because the ready ports reach it through logic.
set early_captures {}
foreach name $captures {
  if {$name ni $drivers} {
    lappend early_captures $name
  }
}
estimate_parasitics -placement
report_port_clocking "after the tree"

set mean [mean_arrival]
set late {}
foreach name $early_captures {
  if {[clock_arrival [dict get $clk_registers $name]] > $mean - $port_capture_margin} {
    lappend late $name
  }
}
buffer_registers $late
detailed_placement

estimate_parasitics -placement
report_port_clocking "after the moves"

# ECO 1 netlist edit on the routed base

source flow/settings.tcl
set_thread_count $threads
set base_dir $::env(BASE_FLOW_DIR)

read_db $base_dir/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Find the ring node's input register
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {(^|\.)u_ring_node\.in_(valid|hop|addr|data|ack)} [$inst getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] != 48} {
  error "eco1: found [llength $flops] input register flops, expected 48"
}

# Find the inverting spares
# An inverter takes its input on A; NAND, NOR, AOI22 and OAI22 invert with
# all their inputs joined.
#
# A level can keep named spares free. At four lanes the abutting
# spare_07_0_INVx2 and spare_07_1_INVx2 face each other with their A pins
# 36 nm apart. On the base laid out for the port gate, with both taken the
# router left three M2 shorts between their two tap nets and a bypass net
# there, also after a second pass, and with spare_07_1 kept free one short
# between spare_07_0's tap net and the tie on spare_07_1's pin. Both stay
# free.
set kept_free [dict create shader_slice_x4 {spare_07_0_INVx2 spare_07_1_INVx2}]
set free_names {}
if {[dict exists $kept_free $::env(TOP)]} {
  set free_names [dict get $kept_free $::env(TOP)]
}
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+_(INV|NAND2|NOR2|AOI22|OAI22)} [$inst getName]] && [$inst getName] ni $free_names} {
    lappend spares $inst
  }
}
puts "eco1: [llength $spares] inverting spares, [llength $free_names] kept free"

proc center {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Order the flops from the ring node's middle outward
set sum_x 0
set sum_y 0
foreach flop $flops {
  lassign [center $flop] x y
  incr sum_x $x
  incr sum_y $y
}
set ::middle [list [expr {$sum_x / 48}] [expr {$sum_y / 48}]]
set flops [lsort -command {apply {{first second} {
  expr {[distance [center $first] $::middle] - [distance [center $second] $::middle]}
}}} $flops]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Bypass each flop through an inverting spare
# Its functional loads move to the spare's output, and the spare's inputs
# leave the tie for the flop's data side. The scan input of the next flop in
# the chain stays on the flop's output, so the flop keeps shifting.
#
# The data side is the flop's data net, unless a hold delay cell (HB) drives
# it: a delay cell drives too weakly for the wire out to a spare (at four
# lanes one drove 58 um to a spare with 334 ps of slew at SS, against 320),
# so the spare then takes the delay cell's input net, and the delay cell
# goes on feeding the flop's data pin alone. The new path loses the delay
# cell's hold delay; runs/eco1.rst gives the hold of these paths before and
# after.
set touched [dict create]
set report [open $::env(ECO_DIR)/eco1_bypasses.txt w]
puts $report "# flop, data side net, spare, bypass net, loads moved"
set index 0
foreach flop $flops {
  set data_net [[$flop findITerm D] getNet]
  set tap_net $data_net
  set driver [driver_of $data_net]
  if {$driver ne "" && [string match {HB*} [[[$driver getInst] getMaster] getName]]} {
    set tap_net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $tap_net]
  }
  set output_net [[$flop findITerm QN] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$inst eq $flop || ($pin eq "SI" && [string match SDF* [[$inst getMaster] getName]])} {
      continue
    }
    lappend loads $iterm
  }
  if {[llength $loads] == 0} {
    error "eco1: [$flop getName] feeds no function"
  }

  # Take the free spare nearest to both the data side's driver and the loads
  if {$driver ne ""} {
    set target [center [$driver getInst]]
  } else {
    set target [center $flop]
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set loads_middle [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
  set best ""
  foreach spare $spares {
    set cost [expr {[distance [center $spare] $target] + [distance [center $spare] $loads_middle]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $spare
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "eco1: no inverting spare left for [$flop getName]"
  }
  set spares [lsearch -all -inline -not -exact $spares $best]

  # Rewire the spare
  # The spare and its tie are dont_touch, which the database enforces on
  # every connection, so both are released for the edit and the spare is
  # held again after it.
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      dict set touched [[$iterm getNet] getName] 1
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $tap_net
    }
  }
  set bypass_net [odb::dbNet_create $block "eco1_bypass_$index"]
  [$best findITerm Y] connect $bypass_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $bypass_net
  }
  $best setDoNotTouch 1
  foreach net [list $tap_net $output_net $bypass_net] {
    dict set touched [$net getName] 1
  }
  puts $report "[$flop getName] [$tap_net getName] [$best getName] [$bypass_net getName] [llength $loads]"
  puts "eco1: [$flop getName] bypassed through [$best getName], [llength $loads] loads, [format %.1f [expr {double($best_cost) / $dbu}]] um of Manhattan distance"
  incr index
}
close $report

# Take the wires off the touched nets
set list [open $::env(ECO_DIR)/eco1_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $list $name
}
close $list
puts "eco1: [llength $flops] bypasses, [dict size $touched] nets to route"

write_db $::env(ECO_DIR)/eco1_edit.odb
write_def $::env(ECO_DIR)/eco1_edit.def

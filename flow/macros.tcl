# Memory placement

# Find the memories
proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

set banks    [instances_of $bank_master]
set staging  [instances_of $staging_master]
set program  [instances_of $program_master]
if {[llength $banks] != 8 || [llength $staging] != 1 || [llength $program] != 1} {
  error "floorplan: expected 8 banks, 1 staging memory and 1 program store, found [llength $banks], [llength $staging] and [llength $program]"
}

# Place a macro with its pins on track
# The pins sit on the left edge on M4, so the macro is moved until its first
# pin lies on an M4 track and an M5 track, and then stepped back inside the
# core if that moved it out. Macros are placed from west to east.
proc place_on_track {name x y orient} {
  global dbu core_x0 core_y0 core_x1 core_y1 pin_tracks macro_spacing
  set block  [ord::get_db_block]
  set inst   [$block findInst $name]
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      break
    }
  }
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$orient in {MY R180}} {
    set pin_x [expr {$width - $pin_x}]
  }
  if {$orient in {MX R180}} {
    set pin_y [expr {$height - $pin_y}]
  }
  set offset [expr {round([lindex $pin_tracks 0] * $dbu)}]
  set pitch  [expr {round([lindex $pin_tracks 1] * $dbu)}]
  set xmin [expr {round($core_x0 * $dbu)}]
  set ymin [expr {round($core_y0 * $dbu)}]
  set xmax [expr {round($core_x1 * $dbu)}]
  set ymax [expr {round($core_y1 * $dbu)}]
  set coords {}
  foreach {value pin low high size} [list [expr {round($x * $dbu)}] $pin_x $xmin $xmax $width \
                                         [expr {round($y * $dbu)}] $pin_y $ymin $ymax $height] {
    set track [expr {$offset + round(double($value + $pin - $offset) / $pitch) * $pitch}]
    set value [expr {$track - $pin}]
    if {$value < $low} {
      incr value $pitch
    }
    if {$value + $size > $high} {
      incr value -$pitch
    }
    lappend coords [expr {double($value) / $dbu}]
  }
  # Step east off a neighbor that the rounding made it overlap
  # Back-to-back memories keep a gap of at least macro_spacing, because the
  # rounding can leave their M1 to M3 obstructions a few nm apart, which
  # breaks the spacing rule.
  set gap [expr {round($macro_spacing * $dbu)}]
  set x [expr {round([lindex $coords 0] * $dbu)}]
  foreach other [$block getInsts] {
    if {$other ne $inst && [[$other getMaster] isBlock] && [$other isPlaced]} {
      set box [$other getBBox]
      while {$x < [$box xMax] + $gap && $x + $width > [$box xMin] &&
             [lindex $coords 1] * $dbu < [$box yMax] && [lindex $coords 1] * $dbu + $height > [$box yMin]} {
        incr x $pitch
      }
    }
  }
  lset coords 0 [expr {double($x) / $dbu}]
  place_macro -macro_name $name -location $coords -orientation $orient -exact
  puts "floorplan: [format %-34s $name] $orient at ([format %.3f [lindex $coords 0]], [format %.3f [lindex $coords 1]])"
}

# Place the bank pairs along the south edge
# Each lane's pair faces inward across its channel, the left bank mirrored,
# and neighboring pairs stand back to back.
set bank_width [expr {double([[[ord::get_db] findMaster $bank_master] getWidth]) / $dbu}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set row_width  [expr {[llength $banks] / 2 * $pair_width}]
set row_x0     [expr {$core_x0 + ($core_width - $row_width) / 2}]
if {$row_width > $core_width} {
  error "floorplan: the bank row needs [format %.2f $row_width] um, the core is [format %.2f $core_width] um wide"
}
for {set lane 0} {$lane < [llength $banks] / 2} {incr lane} {
  set pair_x [expr {$row_x0 + $lane * $pair_width}]
  place_on_track [lindex $banks [expr {2 * $lane}]] $pair_x $core_y0 MY
  place_on_track [lindex $banks [expr {2 * $lane + 1}]] [expr {$pair_x + $bank_width + $bank_channel}] $core_y0 R0
}

# Place the staging memory and the program store at the north edge
# The staging memory sits west of the middle with its pins toward the texture
# unit, and the program store east of the middle with its pins toward the
# scheduler. A channel above them, where the level asks for one, lets the
# texture request wires pass over them to the pins.
set middle_x [expr {($core_x0 + $core_x1) / 2}]
foreach {name side} [list [lindex $staging 0] west [lindex $program 0] east] {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {$side eq "west"} {
    set x [expr {$middle_x - $north_macro_gap - $width}]
  } else {
    set x [expr {$middle_x + $north_macro_gap}]
  }
  place_on_track $name $x [expr {$core_y1 - $north_macro_channel - $height}] R0
}

# Report the bank channels
for {set lane 0} {$lane < [llength $banks] / 2} {incr lane} {
  set left  [[ord::get_db_block] findInst [lindex $banks [expr {2 * $lane}]]]
  set right [[ord::get_db_block] findInst [lindex $banks [expr {2 * $lane + 1}]]]
  set channel [expr {double([[$right getBBox] xMin] - [[$left getBBox] xMax]) / $dbu}]
  puts "floorplan: lane $lane channel [format %.3f $channel] um"
}

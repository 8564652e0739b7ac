# Spare cell islands

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# Find the island targets
# The grid covers the core evenly. The ring node and every lane get an island
# of their own at the middle of their globally placed cells.
set core [$block getCoreArea]
set targets {}
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set row 0} {$row < $spare_rows} {incr row} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $spare_columns}]
    set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $spare_rows}]
    lappend targets [list [format "grid_%d_%d" $column $row] clk [expr {round($x)}] [expr {round($y)}]]
  }
}

set groups [list ring {^(u_slice\.)?u_ring_node\.} ring_clk]
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
  lappend groups "lane_$lane" [format {^(u_slice\.)?g_lane\\?\[%d\\?\]\.} $lane] clk
}
foreach {label pattern clock} $groups {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + [$box xCenter]}]
      set sum_y [expr {$sum_y + [$box yCenter]}]
      incr count
    }
  }
  if {$count == 0} {
    error "spares: no cells of $label ($pattern)"
  }
  lappend targets [list $label $clock [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Measure an island
set masters {}
set island_width 0
foreach cell $spare_cells {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no master $cell"
  }
  lappend masters $master
  incr island_width [$master getWidth]
}

# Collect the free stretches of every row
# Taps and placed memories are the only fixed cells at this point.
set row_spans [dict create]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  dict set row_spans [$row_box yMin] [$row_box yMax]
}
set blocked [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    dict for {low high} $row_spans {
      if {[$box yMin] < $high && [$box yMax] > $low} {
        dict lappend blocked $low $box
      }
    }
  }
}
proc stretch_free {x0 x1 y0 y1} {
  if {![dict exists $::blocked $y0]} {
    return ""
  }
  foreach box [dict get $::blocked $y0] {
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
      return [$box xMax]
    }
  }
  return ""
}

# Place each island in the free row stretch nearest its target
set used {}
set island_count 0
foreach target $targets {
  lassign $target label clock target_x target_y
  set best ""
  set best_distance 1e18
  set near_rows [lmap row [$block getRows] {list $row [expr {abs([[$row getBBox] yCenter] - $target_y)}]}]
  foreach entry [lsort -integer -index 1 $near_rows] {
    lassign $entry row distance_y
    if {$distance_y >= $best_distance} {
      break
    }
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set x [expr {$target_x - $island_width / 2}]
    set x [expr {max([$row_box xMin], min($x, [$row_box xMax] - $island_width))}]
    set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
    if {$x < [$row_box xMin]} {
      continue
    }

    # Step both ways to the nearest free stretch
    foreach step [list $site_width -$site_width] {
      set trial $x
      while {$trial >= [$row_box xMin] && $trial + $island_width <= [$row_box xMax]} {
        set hit [stretch_free $trial [expr {$trial + $island_width}] [$row_box yMin] [$row_box yMax]]
        if {$hit eq ""} {
          set distance [expr {hypot($trial + $island_width / 2 - $target_x, $distance_y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $row $trial]
          }
          break
        }
        incr trial $step
      }
    }
  }
  if {$best eq ""} {
    error "spares: no room for island $label"
  }

  # Create the cells side by side
  lassign $best row x
  set y [[$row getBBox] yMin]
  set orient [$row getOrient]
  set prefix [format "spare_%02d" $island_count]
  set tie_high [odb::dbNet_create $block "${prefix}_tie_high"]
  set tie_low  [odb::dbNet_create $block "${prefix}_tie_low"]
  set cells {}
  set index 0
  foreach master $masters {
    set name [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {}]
    set inst [odb::dbInst_create $block $master "${prefix}_${index}_$name"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr x [$master getWidth]
    incr index
    lappend cells $inst
  }
  dict lappend blocked $y [odb::Rect [lindex $best 1] $y $x [[$row getBBox] yMax]]

  # Tie the inputs
  # NAND, inverter, buffer, hold and XOR inputs are tied high, the rest low,
  # which splits each tie's fanout about evenly. The flip-flop's data is
  # tied low, and its clock and scan enable come from the ports.
  foreach inst $cells {
    set cell [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} {
        continue
      }
      if {[string match SDF* $cell]} {
        switch $pin {
          D   {$iterm connect $tie_low}
          SE  {$iterm connect [[$block findBTerm scan_en] getNet]}
          CLK {$iterm connect [[$block findBTerm $clock] getNet]}
        }
      } elseif {[regexp {^(NAND|INV|BUF|HB|XOR)} $cell]} {
        $iterm connect $tie_high
      } else {
        $iterm connect $tie_low
      }
    }
    if {[string match TIEHI* $cell]} {
      [$inst findITerm H] connect $tie_high
    } elseif {[string match TIELO* $cell]} {
      [$inst findITerm L] connect $tie_low
    }
  }
  puts "spares: island $prefix ($label, [llength $cells] cells, $clock) at ([format %.2f [expr {double([lindex $best 1]) / $dbu}]], [format %.2f [expr {double($y) / $dbu}]]) um, [format %.1f [expr {$best_distance / $dbu}]] um from its target"
  incr island_count
}
global_connect

# Keep the spare gates and ties through repair
# The flip-flops stay free, because the tree builder must be able to drive
# their clock pins.
set spare_gates {}
set spare_nets {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    lappend spare_gates [$inst getName]
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_* [$net getName]]} {
    lappend spare_nets [$net getName]
  }
}
set_dont_touch [get_cells $spare_gates]
set_dont_touch [get_nets $spare_nets]
puts "spares: $island_count islands, [expr {$island_count * [llength $spare_cells]}] cells"

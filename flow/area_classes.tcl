# Standard-cell area by class

# Read the final layout and class its hold buffers
# The hold buffer report reads the database and keeps the class of every
# buffer, so this session takes both from it.
source flow/hold_buffers.tcl
set db  [ord::get_db]
set dbu [$block getDefUnits]

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# Add a stray cell for the self-test
# AREA_CLASSES_BREAK puts in a buffer under a name that no step of the flow
# gives, which the report must refuse to class.
if {[info exists ::env(AREA_CLASSES_BREAK)] && $::env(AREA_CLASSES_BREAK)} {
  odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] stray_buffer
  puts "area classes: stray_buffer added for the self-test"
}

# Read the synthesized instances
# An escaped name of the netlist keeps its brackets escaped in the database.
set synth_file $::env(AREA_SYNTH)
set synth_masters [dict create]
set netlist [open $synth_file]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\($} $line -> master name]} {
    if {[string index $name 0] eq "\\"} {
      set name [string map {[ \\[ ] \\]} [string range $name 1 end]]
    }
    dict set synth_masters $name $master
  }
}
close $netlist
if {[dict size $synth_masters] == 0} {
  error "area classes: no instance read from $synth_file"
}
puts "area classes: [dict size $synth_masters] instances in $synth_file"

# Find the class of a cell
# Inserted cells are known by the names that their step gives them, and the
# rest must be synthesized. A tie copy that repair puts beside a load takes
# that load's name with a number.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc cell_class {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    return macros
  }
  if {[string match DECAP* $cell]} {
    return decap
  }
  if {[string match FILLER* $cell]} {
    return fill
  }
  if {[string match TAPCELL* $cell]} {
    return taps
  }
  if {[string match spare_* $name]} {
    return spares
  }
  if {[dict exists $::hold_classes $name]} {
    return "hold buffers, [dict get $::hold_classes $name]"
  }
  if {[regexp {^porthold[0-9]*$} $name]} {
    return "port delay cells"
  }
  if {[regexp {^(input|output)[0-9]+$} $name]} {
    return "port buffers"
  }
  if {[string match ICG* $cell]} {
    return "clock gates"
  }
  if {[string match clkbuf_port_* $name]} {
    return "clock buffers, port captures"
  }
  # The tree builder names its copies of a buffer that stood on the clock
  # before the tree (clone_1_clkbuf_gate_leaf_...) after that buffer.
  if {[regexp {^(clkbuf|clkload|clone_[0-9]+_clkbuf)_} $name]} {
    return "clock buffers"
  }
  if {[regexp {^(rebuffer|split|wire|load_slew)[0-9]+$} $name]} {
    if {[drives_clock $inst]} {
      return "clock buffers"
    }
    return "repair buffers"
  }
  if {[dict exists $::synth_masters $name]} {
    if {[regexp {^SDF[HL]} $cell]} {
      return "scan flip-flops"
    }
    if {[regexp {^(BUF|INV)} $cell] && [drives_clock $inst]} {
      return "clock buffers"
    }
    return logic
  }
  if {[regexp {^TIE(HI|LO)} $cell] && [$inst getSourceType] eq "TIMING" &&
      [regexp {^(.*)_[0-9]+$} $name -> load] && [dict exists $::synth_masters $load]} {
    return "repair tie copies"
  }
  return ""
}

set classes {logic "scan flip-flops" "clock gates" "clock buffers" "clock buffers, port captures"
             "hold buffers, scan hop" "hold buffers, port" "hold buffers, memory pin" "hold buffers, functional"
             "port delay cells" "repair buffers" "repair tie copies" "port buffers" spares taps}
set others {fill decap macros}

# Class every cell
set counts [dict create]
set areas  [dict create]
foreach class [concat $classes $others] {
  dict set counts $class 0
  dict set areas $class 0.0
}
set unclassed {}
set final_names [dict create]
foreach inst [$block getInsts] {
  set class [cell_class $inst]
  if {$class eq ""} {
    lappend unclassed "[$inst getName] ([[$inst getMaster] getName], [$inst getSourceType])"
    continue
  }
  dict set final_names [$inst getName] $class
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + [master_area [$inst getMaster]]}]
}
if {[llength $unclassed]} {
  puts "area classes: [llength $unclassed] cells in no class, such as:"
  foreach entry [lrange $unclassed 0 9] {
    puts "  $entry"
  }
  error "area classes: [llength $unclassed] cells in no class"
}

# Split the synthesized cells' area change
# A flip-flop's expected cell is the scan twin of its synthesized one. Any
# other difference of a synthesized cell's size is taken as repair sizing,
# since the threshold voltages of the kit share one footprint.
set estimates [dict create]
foreach row {"scan swap over the plain flops" "logic upsized" "logic downsized" "scan flip-flops resized"
             "clock cells resized" "synthesized cells removed" "spares in use"} {
  dict set estimates $row {0 0.0}
}
proc add_estimate {row area} {
  lassign [dict get $::estimates $row] count sum
  dict set ::estimates $row [list [incr count] [expr {$sum + $area}]]
}

dict for {name synth_cell} $synth_masters {
  set synth_master [$db findMaster $synth_cell]
  if {$synth_master eq "NULL"} {
    error "area classes: no cell $synth_cell for $name of $synth_file"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    add_estimate "synthesized cells removed" [master_area $synth_master]
    continue
  }
  set expected $synth_master
  set twin [scan_twin $synth_cell]
  if {$twin ne "" && [regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
    set expected [$db findMaster $twin]
    add_estimate "scan swap over the plain flops" [expr {[master_area $expected] - [master_area $synth_master]}]
  }
  set change [expr {[master_area [$inst getMaster]] - [master_area $expected]}]
  if {abs($change) < 1e-6} {
    continue
  }
  switch [dict get $final_names $name] {
    logic {
      add_estimate [expr {$change > 0 ? "logic upsized" : "logic downsized"}] $change
    }
    "scan flip-flops" {
      add_estimate "scan flip-flops resized" $change
    }
    default {
      add_estimate "clock cells resized" $change
    }
  }
}

# Count the spares that carry a function
# The spare flip-flops sit in the scan chains from the start, so one counts
# only once its data input has left the tie.
proc spare_in_use {inst} {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set data [[$inst findITerm D] getNet]
    return [expr {$data ne "NULL" && ![string match spare_*_tie_* [$data getName]]}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
        [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]] &&
      [spare_in_use $inst]} {
    add_estimate "spares in use" [master_area [$inst getMaster]]
  }
}

# Measure the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_count 0
set cell_area 0.0
foreach class $classes {
  incr cell_count [dict get $counts $class]
  set cell_area [expr {$cell_area + [dict get $areas $class]}]
}
set macro_area [dict get $areas macros]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Write the report
set report_file $report_dir/area_classes.rpt
set report [open $report_file w]
puts $report "Standard-cell area by class of $flow_dir/6_final.odb"
puts $report ""
puts $report [format "%-36s %8s %12s %7s" Class Cells "Area (um2)" Share]
foreach class $classes {
  set line [format "%-36s %8d %12.1f %6.1f%%" $class [dict get $counts $class] [dict get $areas $class] \
    [expr {100.0 * [dict get $areas $class] / $cell_area}]]
  puts $report $line
  puts "area classes: $line"
}
set line [format "%-36s %8d %12.1f %6.1f%%" "standard cells" $cell_count $cell_area 100.0]
puts $report $line
puts "area classes: $line"
puts $report ""
puts $report [format "%-36s %8s %12s" Other Cells "Area (um2)"]
foreach class $others {
  puts $report [format "%-36s %8d %12.1f" $class [dict get $counts $class] [dict get $areas $class]]
}
puts $report ""
puts $report [format "%-36s %8s %12s" Estimate Cells "Area (um2)"]
dict for {row figures} $estimates {
  puts $report [format "%-36s %8d %12.1f" $row {*}$figures]
}
puts $report ""
puts $report [format "%-36s %12s" Figure Value]
puts $report [format "%-36s %12.1f" "core area (um2)" $core_area]
puts $report [format "%-36s %12.1f" "utilization (%)" $utilization]
puts $report ""
puts $report "Notes"
puts $report "Utilization is the standard cells and macros over the core, as in the"
puts $report "design area report. Fill and decap are not counted. The hold buffer"
puts $report "classes are those of the hold buffer report. The estimates lie within"
puts $report "the classes above, except the removed cells, which are no longer placed."
puts $report "A cell counts as resized where its final size differs from its"
puts $report "synthesized one, or for a flip-flop from its scan twin's."
close $report
puts [format "area classes: core %.1f um2, %.1f um2 of macros, utilization %.1f%%" $core_area $macro_area $utilization]
puts "area classes: written to $report_file"

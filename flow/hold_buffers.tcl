# Hold buffer classes

source flow/settings.tcl
read_db $flow_dir/6_final.odb
set block [ord::get_db_block]

# Follow a net forward through hold buffers
# The ends are the pins and ports that the chain of hold buffers feeds.
proc chain_ends {net} {
  set ends {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend ends {*}[chain_ends [$output getNet]]
        }
      }
    } else {
      lappend ends [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ends [list bterm $bterm]
  }
  return $ends
}

# Find the driver ahead of a chain of hold buffers
proc chain_root {inst} {
  while {1} {
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net eq ""} {
      return [list none ""]
    }
    foreach bterm [$net getBTerms] {
      return [list bterm $bterm]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    if {![regexp {^hold[0-9]+$} [$driver getName]]} {
      return [list inst $driver]
    }
    set inst $driver
  }
}

# Class each hold buffer by the start and the ends of its chain
set counts [dict create "scan hop" 0 "port" 0 "memory pin" 0 "functional" 0]
set masters [dict create]
set total 0
set hold_classes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr total
  dict incr masters [[$inst getMaster] getName]
  set root [chain_root $inst]
  set port [expr {[lindex $root 0] eq "bterm" || ([lindex $root 0] eq "inst" && [regexp {^input[0-9]+$} [[lindex $root 1] getName]])}]
  set memory 0
  set scan 0
  set other 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach end [chain_ends [$output getNet]] {
      lassign $end kind object
      if {$kind eq "bterm"} {
        set port 1
        continue
      }
      set sink [$object getInst]
      if {[regexp {^output[0-9]+$} [$sink getName]]} {
        set port 1
      } elseif {[[$sink getMaster] isBlock]} {
        set memory 1
      } elseif {[[$object getMTerm] getName] eq "SI"} {
        set scan 1
      } else {
        set other 1
      }
    }
  }
  if {$port} {
    set class "port"
  } elseif {$memory} {
    set class "memory pin"
  } elseif {$scan && !$other} {
    set class "scan hop"
  } else {
    set class "functional"
  }
  dict incr counts $class
  dict set hold_classes [$inst getName] $class
}
if {$total == 0} {
  error "hold buffers: no hold buffer found in $flow_dir/6_final.odb"
}

# Write the report
set report [open $report_dir/hold_buffers.rpt w]
puts $report "Hold buffers of 6_final by class"
puts $report ""
puts $report [format "%-12s %8s" Class Buffers]
dict for {class count} $counts {
  puts $report [format "%-12s %8d" $class $count]
  puts "hold buffers: [format "%-12s %8d" $class $count]"
}
puts $report [format "%-12s %8d" Total $total]
puts $report ""
puts $report [format "%-24s %8s" Cell Buffers]
dict for {master count} $masters {
  puts $report [format "%-24s %8d" $master $count]
}
puts $report ""
puts $report "A buffer counts as a port one where its chain starts at an input port or"
puts $report "its buffer, or ends at an output buffer; as a memory pin one where it"
puts $report "feeds a memory; as a scan hop one where it feeds only scan inputs (SI)."
close $report
puts "hold buffers: $total in $report_dir/hold_buffers.rpt"

# Placed design checks

source flow/settings.tcl
set_thread_count $threads
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/3_place.odb"}]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "check-place: FAIL $message"
}

# Read the placed design
read_db $database
foreach lib $slow_libs {
  read_liberty $lib
}
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl

# Read the constraints as sign-off reads them
# A name that matches nothing is reported while reading, and the make rule
# fails on that message in the log.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
foreach pass 1 {
  if {[catch {read_sdc $sdc_file} message]} {
    fail "the $mode constraints do not read: $message"
    continue
  }
  puts "check-place: $mode constraints read"

  # Look for unconstrained endpoints
  with_output_to_variable report {check_setup -unconstrained_endpoints -verbose}
  set count 0
  foreach line [split $report "\n"] {
    if {[string trim $line] ne ""} {
      incr count
      if {$count <= 10} {
        puts "check-place: $line"
      }
    }
  }
  if {$count > 0} {
    fail "$mode mode has unconstrained endpoints ($count report lines)"
  }
}

# Check the macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "check-place: [llength $macros] macros"
if {[llength $macros] != 10} {
  fail "expected 10 macros, found [llength $macros]"
}
set grid [expr {round(0.001 * [$block getDbUnitsPerMicron])}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] <= $name} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}

# Check the supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "check-place: unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$unconnected > 0} {
  fail "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "power grid of $net: $message"
  }
}

# Report the result
if {[llength $failures]} {
  puts "check-place: [llength $failures] failed"
  exit 1
}
puts "check-place: all checks passed"

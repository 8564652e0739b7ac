# Clock gate test enables

# Connect the test enables to scan_en
# The gates that synthesis infers (named *.clockgate$_N) come with SE tied
# low, so their registers would not shift. Each ICG whose SE is tied low or
# open is moved to scan_en as the instantiated gates are, and any other
# driver on SE stops the run.
set cg_block    [ord::get_db_block]
set cg_scan_net [[$cg_block findBTerm scan_en] getNet]
set cg_scan     [$cg_scan_net getName]

set cg_tied     0
set cg_open     0
set cg_inferred 0
set cg_kept     0
set cg_ties     {}
foreach inst [$cg_block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getName] eq $cg_scan} {
    incr cg_kept
    continue
  }
  if {$net eq "NULL"} {
    incr cg_open
  } else {
    set tie ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set tie [$other getInst]
      }
    }
    if {$tie eq "" || ![string match TIELO* [[$tie getMaster] getName]]} {
      error "clock gates: [$inst getName]/SE is driven by [$net getName], neither a low tie nor scan_en"
    }
    if {[lsearch -exact $cg_ties $tie] < 0} {
      lappend cg_ties $tie
    }
    $iterm disconnect
    incr cg_tied
  }
  $iterm connect $cg_scan_net
  if {[string match {*clockgate$*} [$inst getName]]} {
    incr cg_inferred
  }
}

# Remove the tie cells left without loads
set cg_removed 0
foreach tie $cg_ties {
  set loads 0
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {!$loads} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
  }
  if {!$loads} {
    odb::dbInst_destroy $tie
    incr cg_removed
  }
}

# Check that every gate ends on scan_en
set cg_all 0
foreach inst [$cg_block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr cg_all
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [$net getName] ne $cg_scan} {
    error "clock gates: [$inst getName]/SE is not on scan_en"
  }
}
set cg_changed [expr {$cg_tied + $cg_open}]
puts "clock gates: $cg_changed test enables connected to scan_en ($cg_tied tied low, $cg_open open; $cg_inferred inferred, [expr {$cg_changed - $cg_inferred}] others), $cg_kept already on it, $cg_all gates in all; $cg_removed tie cells removed"

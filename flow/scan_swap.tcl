# Scan flip-flop swap

# Find the scan enable
set scan_enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]

# Swap every flip-flop for its scan twin
# The new cell keeps the name and every connection of the old one, and its
# scan enable goes to scan_en. Scan inputs are stitched after placement.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $twin] $name]
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  [$new findITerm SE] connect $scan_enable_net
  incr swapped
}
global_connect
puts "scan: $swapped flip-flops swapped for scan flip-flops"

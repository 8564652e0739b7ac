# ECO 1 routing of the changed nets

source flow/settings.tcl
set_thread_count $threads
set eco_dir $::env(ECO_DIR)

# Read the edited layout from its DEF
# The router moves the wires of neighbouring nets unless they are special, so
# this session starts from the DEF, holds every other net as special wiring,
# and its routes are spliced back into the edited DEF afterwards.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $eco_dir/eco1_edit.def
set block [ord::get_db_block]

set changed [dict create]
set file [open $eco_dir/eco1_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set changed $name 1
}
close $file

# Anchor the kept upper-layer wiring
# The base's wires of a changed net on M5 and above stay as they are, so the
# M4 pad of each of their V4 vias becomes a pin of the net here, and the new
# wiring below M5 reaches it.
set ::eco1_anchors {}
source $eco_dir/eco1_anchors.tcl
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
set count 0
foreach anchor $::eco1_anchors {
  lassign $anchor name via_name x y
  set via [$tech findVia $via_name]
  if {$via eq "NULL"} {
    error "eco1: no technology via $via_name for $name"
  }
  set pad ""
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m4} {
      set pad $box
    }
  }
  set bterm [odb::dbBTerm_create [$block findNet $name] "eco1_anchor_$count"]
  $bterm setSigType SIGNAL
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $m4 [expr {$x + [$pad xMin]}] [expr {$y + [$pad yMin]}] [expr {$x + [$pad xMax]}] [expr {$y + [$pad yMax]}]
  $bpin setPlacementStatus PLACED
  incr count
}
puts "eco1: $count anchors for wiring kept on M5 and above"

# Hold every other routed net as special wiring
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getVia] $x $y NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  incr held
}
puts "eco1: $held nets held, [dict size $changed] to route"

# Route the changed nets below M5
# M5 and above keep exactly the base layout's wires and vias.
set_routing_layers -signal M2-M4
global_route -verbose
detailed_route -bottom_routing_layer M1 -top_routing_layer M4 -output_drc $eco_dir/eco1_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "eco1: detailed route left $violations violations"
if {$violations > 0} {
  error "eco1: the changed nets did not route clean, see $eco_dir/eco1_route_drc.rpt"
}

write_def $eco_dir/eco1_route.def
